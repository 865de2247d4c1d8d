# Tahoma-TVP top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 28,000 cells of the top's own logic
cells = 56000

# 1.6% here and 0.8% in each tile, at the fill phase's power, give 3% at 1.25 times that power
[limits]
ir_drop_pct = 1.6

# signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power over the fill phase of the workload, 1.6 mW a macro
[power]
macro_mw.fakeregfile_128x64 = 1.6
from_ns = "fill_start_ns"
to_ns = "fill_end_ns"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "capture", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# port budgets
[[timing.port]]
name = "s_axis_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.306]
output_ns = [0.0, 0.306]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_tdo"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# fill and smoothing of one frame tile
[[goal]]
figure = "bench_fill_cycles"
max = 560

# the outline that 62% utilization gives at 1.6:1 with the frozen RTL's
# netlist and eight 60.05 x 85.86 um tiles: 234.04 x 374.49 um
[[goal]]
figure = "die_area_um2"
max = 87650

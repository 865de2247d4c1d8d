# Tahoma-TVP fill tile: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 38,000 cells of one tile
cells = 76000

# 0.8% here and 1.6% at the top, at the fill phase's power, give 3% at 1.25 times that power
[limits]
ir_drop_pct = 0.8

# power over the fill phase of the workload
[power]
from_ns = "fill_start_ns"
to_ns = "fill_end_ns"

# tiles use M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# the outline that 70% utilization gives with the frozen RTL's netlist:
# 60.05 x 85.86 um
[[goal]]
figure = "die_area_um2"
max = 5160

# Tahoma-TVP fill tile, tested where it stands in the top's testbench
include = "signoff/tvp_fill_tile.limits.toml"
design = "designs/tvp_fill_tile.json"

# the top's bank macros, needed by the bench only
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the flow's netlist before scan, the final layout and its GDS
[files]
synth = "build/tvp_fill_tile/synth/tvp_fill_tile.v"
def = "build/tvp_fill_tile/6_final.def"
gds = "build/tvp_fill_tile/6_final.gds"

# The filter and freeze clocks are gated inside the tile, so their check counts
# the edges in the kit's gate cells, which the main bench may not reach. This
# bench drives the tile alone and judges every edge of each gated clock.
[[extra_bench]]
top = "tvp_tile_clock_tb"
files = ["tb/tvp_tile_clock_watch.sv", "tb/tvp_tile_clock_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1", "+seed=2"]

# modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/constraints/tvp_fill_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tvp_fill_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/tvp_fill_tile_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/tvp_fill_tile_bist.sdc"]

# scan chains, stitched by placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placed design's scan flops, lockup latches and port buffers join scan_in to scan_out, which the RTL leaves open and tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch ends each scan chain at its scan_out port"

[[allow]]
what = "unread_input"
names = ["seq_column"]
reason = "the tile has no use for the sequencer's column, which the top wires to every tile alike"

# port budgets: scan ports at 40% of the shift period, the rest at 35% of
# their clock's period, as the top's registers keep the remainder
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# coverage points that no input reaches
[[coverage.exclude]]
module = "tvp_lane"
text = ["recip <= (weight_sum < 8'(RECIP_ENTRIES))"]
reason = "nine 4-bit weights sum to at most 135, which the 136-entry table always holds"

[[coverage.exclude]]
module = "tvp_lane"
text = ["if (rounded_x > 24'sd8191) begin", "if (rounded_y > 24'sd8191) begin"]
reason = "with every vector at 1023 the rounded result is at most 8185 for any weight sum, so only the lower limit can be reached"

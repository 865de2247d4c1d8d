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

# hand-off views in views/, each equal to what make handoff builds from the
# final layout (make handoff-views copies them)
[[rebuilt]]
committed = "views/tvp_fill_tile.lef"
built = "build/handoff/tvp_fill_tile/tvp_fill_tile.lef"

[[rebuilt]]
committed = "views/tvp_fill_tile_func_slow.lib"
built = "build/handoff/tvp_fill_tile/tvp_fill_tile_func_slow.lib"

[[rebuilt]]
committed = "views/tvp_fill_tile_func_fast.lib"
built = "build/handoff/tvp_fill_tile/tvp_fill_tile_func_fast.lib"

[[rebuilt]]
committed = "views/tvp_fill_tile.pins"
built = "build/handoff/tvp_fill_tile/tvp_fill_tile.pins"

[[rebuilt]]
committed = "views/tvp_fill_tile.scan"
built = "build/handoff/tvp_fill_tile/tvp_fill_tile.scan"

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
reason = "with every vector at 1023 the largest rounded result is 8191 (at weight sum 124), which does not exceed the limit, so only the lower limit can be reached"

# Planted faults that only the project's own checks see. Each damages the
# hand-off's final netlist, which the scan shift reads with the hand-off's
# chain definitions, or the flow's results: the placed DEF with its chain
# list, or the final netlist (6_final.v). Sign-off's copies leave out its
# own run folders, so the checks read these in place of layout/final.v.
[[fault]]
name = "tile_scan_out_cut"
build = "python3 tests/faults/plant_netlist.py build/handoff/tvp_fill_tile/tvp_fill_tile.v --open 'scan_out_4_buffer*' A"
command = '''
python3 tests/scan/scan_shift.py build/handoff/tvp_fill_tile/tvp_fill_tile.v --top tvp_fill_tile \
    --chains build/handoff/tvp_fill_tile/tvp_fill_tile.scan --work build/faults/scan_tile
'''
says = "CHECK scan_shift tvp_fill_tile FAIL"
needs = ["build/handoff/tvp_fill_tile/tvp_fill_tile.v"]

# the surviving mutant of the testbench README, which no RTL test can see
[[fault]]
name = "tile_gate_test_enable"
build = "python3 tests/faults/plant_netlist.py build/handoff/tvp_fill_tile/tvp_fill_tile.v --tie 'g_lane[1].u_lane.u_clock_gate.u_icg' SE 0"
command = '''
python3 tests/scan/scan_shift.py build/handoff/tvp_fill_tile/tvp_fill_tile.v --top tvp_fill_tile \
    --chains build/handoff/tvp_fill_tile/tvp_fill_tile.scan --work build/faults/scan_tile
'''
says = "CHECK scan_shift tvp_fill_tile FAIL"
needs = ["build/handoff/tvp_fill_tile/tvp_fill_tile.v"]

# The scan shift can't see this one, since its harness reads the outputs
# while the latches are open; the floorplan check must.
[[fault]]
name = "tile_lockup_removed"
build = '''
python3 tests/faults/plant_def.py build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/3_place.def --remove scan_lockup_3 D Q
sed -i '/^  scan_lockup_3$/d' build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/scan_chains.txt
'''
command = '''
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
python3 flow/scripts/check_floorplan.py --level tvp_fill_tile --config flow/tvp_fill_tile/config.mk \
    --limits signoff/tvp_fill_tile.limits.toml --placed build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/3_place.def \
    --scan build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/scan_chains.txt \
    --lef $lef/asap7_tech_1x_201209.lef --lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
    --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
'''
says = "no lockup latch"
needs = ["build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/3_place.def"]

[[fault]]
name = "tile_all_slvt"
build = "sed -i 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v"
command = '''
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
python3 flow/scripts/cell_mix.py --max-hold-pct 7 --max-slvt-pct 35 --top tvp_fill_tile \
    --lef $lef/asap7_tech_1x_201209.lef --lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
    --lef $lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v
'''
says = "CHECK cell_mix tvp_fill_tile FAIL"
needs = ["build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v"]

# Tahoma-TVP top level
include = "signoff/tahoma_tvp.limits.toml"
design = "design.json"
# The mutation check's analysis of a mutant on a macro's idle pins ran out
# of time on a loaded machine in some runs and not in others (top-mutants-1
# to -3, top-signoff-13), which moved the figure between 25 and 26 of 30;
# at this size every tool gets three times its time.
patience = 3

# bank macros, simulated by our model with the pins of their LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# fill tile, hardened once and placed eight times
[[macro]]
name = "tvp_fill_tile"
lef = "build/tvp_fill_tile/views/tvp_fill_tile.lef"
gds = "build/tvp_fill_tile/views/tvp_fill_tile.gds"
lib = { slow = "build/tvp_fill_tile/views/tvp_fill_tile_slow.lib", typical = "build/tvp_fill_tile/views/tvp_fill_tile_typ.lib", fast = "build/tvp_fill_tile/views/tvp_fill_tile_fast.lib" }
# the tile's whole sign-off run; -D tile_report=... reads one from another folder
report = "$tile_report"

# the synthesized netlist before scan, and the final layout; -D layout=...
# points the runs before routing at the placed one
[vars]
layout = "build/tahoma_tvp/6_final"
tile_report = "build/signoff/tvp_fill_tile/report.json"

[files]
synth = "build/tahoma_tvp/synth/tahoma_tvp.v"
def = "$layout.def"
gds = "build/tahoma_tvp/6_final.gds"

# hand-off views in views/, each equal to what make handoff builds from the
# final layout (make handoff-views copies them)
[[rebuilt]]
committed = "views/tahoma_tvp.lef"
built = "build/handoff/tahoma_tvp/tahoma_tvp.lef"

[[rebuilt]]
committed = "views/tahoma_tvp_func_slow.lib"
built = "build/handoff/tahoma_tvp/tahoma_tvp_func_slow.lib"

[[rebuilt]]
committed = "views/tahoma_tvp_func_fast.lib"
built = "build/handoff/tahoma_tvp/tahoma_tvp_func_fast.lib"

[[rebuilt]]
committed = "views/tahoma_tvp.pins"
built = "build/handoff/tahoma_tvp/tahoma_tvp.pins"

[[rebuilt]]
committed = "views/tahoma_tvp.scan"
built = "build/handoff/tahoma_tvp/tahoma_tvp.scan"

# modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/constraints/tahoma_tvp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tahoma_tvp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/tahoma_tvp_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/tahoma_tvp_bist.sdc"]

# scan chains of the top's own flops, stitched by placement; the tiles'
# chains are wired port to port in the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placed design's scan flops, lockup latches and scan_en tree join the top's own scan_in to scan_out pairs, which the RTL leaves open and tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 and DHLx1 lockup latches end each chain at its scan_out port and join its runs where the clock domain changes"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave completes every transfer in its first data phase and never signals an error, so HREADYOUT is tied high and HRESP low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the registers take word transfers only (HSIZE is checked), so the byte address is unused, and NONSEQ and SEQ are treated alike; bursts and protection need no handling in a register slave"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[35]", "s_axis_tdata[36]", "s_axis_tdata[37]", "s_axis_tdata[38]", "s_axis_tdata[39]", "s_axis_tdata[75]", "s_axis_tdata[76]", "s_axis_tdata[77]", "s_axis_tdata[78]", "s_axis_tdata[79]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[155]", "s_axis_tdata[156]", "s_axis_tdata[157]", "s_axis_tdata[158]", "s_axis_tdata[159]"]
reason = "bits 35 to 39 of each 40-bit input record are reserved and ignored"

# Crossings. In test mode the reset synchronizers pass the port resets
# straight through, so that scan controls them; the tester holds them
# still while the functional clocks capture.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n", "jtag_trst_n"]
modes = ["capture"]
reason = "in test mode the port resets bypass their synchronizers, and the tester holds them still while it captures"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_fill_seq.input_done", "u_fill_seq.state", "u_stream_out.data_side", "u_stream_out.entry_full", "u_stream_out.offered", "u_stream_out.send_side"]
reason = "the reset forces s_axis_tready and m_axis_tvalid low at the pins at once; the registers behind those gates are held in their synchronous reset from a few cycles after it falls until five cycles after it rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n", "u_core_reset_to_fabric.stage1_n", "u_core_reset_to_fabric.stage2_n", "u_core_reset_to_tck.stage1_n", "u_core_reset_to_tck.stage2_n", "core_rst", "u_core_reset_fabric_sync.stage1", "u_core_reset_tck_sync.stage1"]
reason = "asserted at once and released through a synchronizer in each domain that it reaches; the fabric and TCK domains then take it through a two-flop copy on their own clock, whose first stage sees the assertion at any instant"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_tap.bist_req"]
reason = "the TAP's request to the core takes the output of the TCK reset synchronizer u_core_reset_to_tck as its asynchronous clear, so it falls at once and is released on a TCK edge; the core takes the request only through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1_n", "u_fabric_reset_sync.stage2_n", "u_fabric_reset_to_core.stage1_n", "u_fabric_reset_to_core.stage2_n", "u_fabric_reset_core_sync.stage1"]
reason = "asserted at once and released through a synchronizer in each domain that it reaches; the core then takes it through a two-flop copy on core_clk, whose first stage sees the assertion at any instant"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_trst_to_core.stage1_n", "u_trst_to_core.stage2_n", "u_trst_core_sync.stage1"]
reason = "TRST resets the core's end of the BIST handshake through the core's own synchronizer and a two-flop copy on core_clk, whose first stage sees the assertion at any instant"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.stat_req", "u_ahb_regs.u_core_end.cfg_ack", "u_ahb_regs.u_core_end.cfg_wanted", "u_ahb_regs.u_core_end.stat_ack", "u_mbist.bist_ack", "u_mbist.bist_done", "u_tap.bist_req"]
reason = "requests and acknowledges of the four-phase handshakes between the fabric, TAP and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_phase", "u_ahb_regs.cfg_threshold", "u_ahb_regs.cfg_luma_weight", "u_ahb_regs.cfg_depth_weight", "u_ahb_regs.cfg_decay", "u_ahb_regs.cfg_req_start", "u_ahb_regs.cfg_req_commit"]
reason = "configuration payload, held from the request until its acknowledge returns; the core loads it once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_core_end.snap_tile_count", "u_ahb_regs.u_core_end.snap_running", "u_ahb_regs.u_core_end.snap_error_count", "u_ahb_regs.u_core_end.snap_drop_count"]
reason = "status snapshot, held while the fabric's request is up; the fabric loads it once it sees the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail"]
reason = "fail bits, stable while done is high; the TAP captures them once it sees the synchronized done"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "the tester holds scan_in still while the functional clocks run; the tiles' timing views see their scan pins without the case analysis"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["scan_out"]
reason = "the scan outputs are read only while shifting"

# port budgets: scan outputs at 20% of the shift period, since every chain
# ends in a latch that launches on the falling edge; other scan ports and,
# in shift mode, every port at 40%
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "jtag_trst_n"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the core reset comes from the warper's side of the chip on core_clk and
# takes the output stream's budget
[[timing.port]]
name = "core_rst_n"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.272]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# bumps on the 50 um array, VDD and VSS alternating in both directions
[power]
# The sources are generated: make bump-sources LEVEL=tahoma_tvp prints them
# from the floorplan (flow/scripts/bump_sources.py), and make check-bump-sources
# compares. Each bump, on a 50 um checkerboard, lands with a 16 um pad on every
# M9 strap of its net that lies wholly under it, with a point every 3.5 um.
sources.VDD = [["M9", 14.080, 9.840], ["M9", 14.080, 13.340], ["M9", 14.080, 16.840], ["M9", 14.080, 20.340], ["M9", 14.080, 23.840], ["M9", 20.080, 9.840], ["M9", 20.080, 13.340], ["M9", 20.080, 16.840], ["M9", 20.080, 20.340], ["M9", 20.080, 23.840], ["M9", 26.080, 9.840], ["M9", 26.080, 13.340], ["M9", 26.080, 16.840], ["M9", 26.080, 20.340], ["M9", 26.080, 23.840], ["M9", 14.080, 109.840], ["M9", 14.080, 113.340], ["M9", 14.080, 116.840], ["M9", 14.080, 120.340], ["M9", 14.080, 123.840], ["M9", 20.080, 109.840], ["M9", 20.080, 113.340], ["M9", 20.080, 116.840], ["M9", 20.080, 120.340], ["M9", 20.080, 123.840], ["M9", 26.080, 109.840], ["M9", 26.080, 113.340], ["M9", 26.080, 116.840], ["M9", 26.080, 120.340], ["M9", 26.080, 123.840], ["M9", 14.080, 209.840], ["M9", 14.080, 213.340], ["M9", 14.080, 216.840], ["M9", 14.080, 220.340], ["M9", 14.080, 223.840], ["M9", 20.080, 209.840], ["M9", 20.080, 213.340], ["M9", 20.080, 216.840], ["M9", 20.080, 220.340], ["M9", 20.080, 223.840], ["M9", 26.080, 209.840], ["M9", 26.080, 213.340], ["M9", 26.080, 216.840], ["M9", 26.080, 220.340], ["M9", 26.080, 223.840], ["M9", 14.080, 309.840], ["M9", 14.080, 313.340], ["M9", 14.080, 316.840], ["M9", 14.080, 320.340], ["M9", 14.080, 323.840], ["M9", 20.080, 309.840], ["M9", 20.080, 313.340], ["M9", 20.080, 316.840], ["M9", 20.080, 320.340], ["M9", 20.080, 323.840], ["M9", 26.080, 309.840], ["M9", 26.080, 313.340], ["M9", 26.080, 316.840], ["M9", 26.080, 320.340], ["M9", 26.080, 323.840], ["M9", 68.080, 59.840], ["M9", 68.080, 63.340], ["M9", 68.080, 66.840], ["M9", 68.080, 70.340], ["M9", 68.080, 73.840], ["M9", 74.080, 59.840], ["M9", 74.080, 63.340], ["M9", 74.080, 66.840], ["M9", 74.080, 70.340], ["M9", 74.080, 73.840], ["M9", 68.080, 159.840], ["M9", 68.080, 163.340], ["M9", 68.080, 166.840], ["M9", 68.080, 170.340], ["M9", 68.080, 173.840], ["M9", 74.080, 159.840], ["M9", 74.080, 163.340], ["M9", 74.080, 166.840], ["M9", 74.080, 170.340], ["M9", 74.080, 173.840], ["M9", 68.080, 259.840], ["M9", 68.080, 263.340], ["M9", 68.080, 266.840], ["M9", 68.080, 270.340], ["M9", 68.080, 273.840], ["M9", 74.080, 259.840], ["M9", 74.080, 263.340], ["M9", 74.080, 266.840], ["M9", 74.080, 270.340], ["M9", 74.080, 273.840], ["M9", 68.080, 359.840], ["M9", 68.080, 363.340], ["M9", 68.080, 366.840], ["M9", 68.080, 370.340], ["M9", 68.080, 373.840], ["M9", 74.080, 359.840], ["M9", 74.080, 363.340], ["M9", 74.080, 366.840], ["M9", 74.080, 370.340], ["M9", 74.080, 373.840], ["M9", 116.080, 9.840], ["M9", 116.080, 13.340], ["M9", 116.080, 16.840], ["M9", 116.080, 20.340], ["M9", 116.080, 23.840], ["M9", 122.080, 9.840], ["M9", 122.080, 13.340], ["M9", 122.080, 16.840], ["M9", 122.080, 20.340], ["M9", 122.080, 23.840], ["M9", 116.080, 109.840], ["M9", 116.080, 113.340], ["M9", 116.080, 116.840], ["M9", 116.080, 120.340], ["M9", 116.080, 123.840], ["M9", 122.080, 109.840], ["M9", 122.080, 113.340], ["M9", 122.080, 116.840], ["M9", 122.080, 120.340], ["M9", 122.080, 123.840], ["M9", 116.080, 209.840], ["M9", 116.080, 213.340], ["M9", 116.080, 216.840], ["M9", 116.080, 220.340], ["M9", 116.080, 223.840], ["M9", 122.080, 209.840], ["M9", 122.080, 213.340], ["M9", 122.080, 216.840], ["M9", 122.080, 220.340], ["M9", 122.080, 223.840], ["M9", 116.080, 309.840], ["M9", 116.080, 313.340], ["M9", 116.080, 316.840], ["M9", 116.080, 320.340], ["M9", 116.080, 323.840], ["M9", 122.080, 309.840], ["M9", 122.080, 313.340], ["M9", 122.080, 316.840], ["M9", 122.080, 320.340], ["M9", 122.080, 323.840], ["M9", 164.080, 59.840], ["M9", 164.080, 63.340], ["M9", 164.080, 66.840], ["M9", 164.080, 70.340], ["M9", 164.080, 73.840], ["M9", 170.080, 59.840], ["M9", 170.080, 63.340], ["M9", 170.080, 66.840], ["M9", 170.080, 70.340], ["M9", 170.080, 73.840], ["M9", 176.080, 59.840], ["M9", 176.080, 63.340], ["M9", 176.080, 66.840], ["M9", 176.080, 70.340], ["M9", 176.080, 73.840], ["M9", 164.080, 159.840], ["M9", 164.080, 163.340], ["M9", 164.080, 166.840], ["M9", 164.080, 170.340], ["M9", 164.080, 173.840], ["M9", 170.080, 159.840], ["M9", 170.080, 163.340], ["M9", 170.080, 166.840], ["M9", 170.080, 170.340], ["M9", 170.080, 173.840], ["M9", 176.080, 159.840], ["M9", 176.080, 163.340], ["M9", 176.080, 166.840], ["M9", 176.080, 170.340], ["M9", 176.080, 173.840], ["M9", 164.080, 259.840], ["M9", 164.080, 263.340], ["M9", 164.080, 266.840], ["M9", 164.080, 270.340], ["M9", 164.080, 273.840], ["M9", 170.080, 259.840], ["M9", 170.080, 263.340], ["M9", 170.080, 266.840], ["M9", 170.080, 270.340], ["M9", 170.080, 273.840], ["M9", 176.080, 259.840], ["M9", 176.080, 263.340], ["M9", 176.080, 266.840], ["M9", 176.080, 270.340], ["M9", 176.080, 273.840], ["M9", 164.080, 359.840], ["M9", 164.080, 363.340], ["M9", 164.080, 366.840], ["M9", 164.080, 370.340], ["M9", 164.080, 373.840], ["M9", 170.080, 359.840], ["M9", 170.080, 363.340], ["M9", 170.080, 366.840], ["M9", 170.080, 370.340], ["M9", 170.080, 373.840], ["M9", 176.080, 359.840], ["M9", 176.080, 363.340], ["M9", 176.080, 366.840], ["M9", 176.080, 370.340], ["M9", 176.080, 373.840], ["M9", 218.080, 9.840], ["M9", 218.080, 13.340], ["M9", 218.080, 16.840], ["M9", 218.080, 20.340], ["M9", 218.080, 23.840], ["M9", 224.080, 9.840], ["M9", 224.080, 13.340], ["M9", 224.080, 16.840], ["M9", 224.080, 20.340], ["M9", 224.080, 23.840], ["M9", 218.080, 109.840], ["M9", 218.080, 113.340], ["M9", 218.080, 116.840], ["M9", 218.080, 120.340], ["M9", 218.080, 123.840], ["M9", 224.080, 109.840], ["M9", 224.080, 113.340], ["M9", 224.080, 116.840], ["M9", 224.080, 120.340], ["M9", 224.080, 123.840], ["M9", 218.080, 209.840], ["M9", 218.080, 213.340], ["M9", 218.080, 216.840], ["M9", 218.080, 220.340], ["M9", 218.080, 223.840], ["M9", 224.080, 209.840], ["M9", 224.080, 213.340], ["M9", 224.080, 216.840], ["M9", 224.080, 220.340], ["M9", 224.080, 223.840], ["M9", 218.080, 309.840], ["M9", 218.080, 313.340], ["M9", 218.080, 316.840], ["M9", 218.080, 320.340], ["M9", 218.080, 323.840], ["M9", 224.080, 309.840], ["M9", 224.080, 313.340], ["M9", 224.080, 316.840], ["M9", 224.080, 320.340], ["M9", 224.080, 323.840]]
sources.VSS = [["M9", 17.080, 59.840], ["M9", 17.080, 63.340], ["M9", 17.080, 66.840], ["M9", 17.080, 70.340], ["M9", 17.080, 73.840], ["M9", 23.080, 59.840], ["M9", 23.080, 63.340], ["M9", 23.080, 66.840], ["M9", 23.080, 70.340], ["M9", 23.080, 73.840], ["M9", 17.080, 159.840], ["M9", 17.080, 163.340], ["M9", 17.080, 166.840], ["M9", 17.080, 170.340], ["M9", 17.080, 173.840], ["M9", 23.080, 159.840], ["M9", 23.080, 163.340], ["M9", 23.080, 166.840], ["M9", 23.080, 170.340], ["M9", 23.080, 173.840], ["M9", 17.080, 259.840], ["M9", 17.080, 263.340], ["M9", 17.080, 266.840], ["M9", 17.080, 270.340], ["M9", 17.080, 273.840], ["M9", 23.080, 259.840], ["M9", 23.080, 263.340], ["M9", 23.080, 266.840], ["M9", 23.080, 270.340], ["M9", 23.080, 273.840], ["M9", 17.080, 359.840], ["M9", 17.080, 363.340], ["M9", 17.080, 366.840], ["M9", 17.080, 370.340], ["M9", 17.080, 373.840], ["M9", 23.080, 359.840], ["M9", 23.080, 363.340], ["M9", 23.080, 366.840], ["M9", 23.080, 370.340], ["M9", 23.080, 373.840], ["M9", 65.080, 9.840], ["M9", 65.080, 13.340], ["M9", 65.080, 16.840], ["M9", 65.080, 20.340], ["M9", 65.080, 23.840], ["M9", 71.080, 9.840], ["M9", 71.080, 13.340], ["M9", 71.080, 16.840], ["M9", 71.080, 20.340], ["M9", 71.080, 23.840], ["M9", 65.080, 109.840], ["M9", 65.080, 113.340], ["M9", 65.080, 116.840], ["M9", 65.080, 120.340], ["M9", 65.080, 123.840], ["M9", 71.080, 109.840], ["M9", 71.080, 113.340], ["M9", 71.080, 116.840], ["M9", 71.080, 120.340], ["M9", 71.080, 123.840], ["M9", 65.080, 209.840], ["M9", 65.080, 213.340], ["M9", 65.080, 216.840], ["M9", 65.080, 220.340], ["M9", 65.080, 223.840], ["M9", 71.080, 209.840], ["M9", 71.080, 213.340], ["M9", 71.080, 216.840], ["M9", 71.080, 220.340], ["M9", 71.080, 223.840], ["M9", 65.080, 309.840], ["M9", 65.080, 313.340], ["M9", 65.080, 316.840], ["M9", 65.080, 320.340], ["M9", 65.080, 323.840], ["M9", 71.080, 309.840], ["M9", 71.080, 313.340], ["M9", 71.080, 316.840], ["M9", 71.080, 320.340], ["M9", 71.080, 323.840], ["M9", 113.080, 59.840], ["M9", 113.080, 63.340], ["M9", 113.080, 66.840], ["M9", 113.080, 70.340], ["M9", 113.080, 73.840], ["M9", 119.080, 59.840], ["M9", 119.080, 63.340], ["M9", 119.080, 66.840], ["M9", 119.080, 70.340], ["M9", 119.080, 73.840], ["M9", 125.080, 59.840], ["M9", 125.080, 63.340], ["M9", 125.080, 66.840], ["M9", 125.080, 70.340], ["M9", 125.080, 73.840], ["M9", 113.080, 159.840], ["M9", 113.080, 163.340], ["M9", 113.080, 166.840], ["M9", 113.080, 170.340], ["M9", 113.080, 173.840], ["M9", 119.080, 159.840], ["M9", 119.080, 163.340], ["M9", 119.080, 166.840], ["M9", 119.080, 170.340], ["M9", 119.080, 173.840], ["M9", 125.080, 159.840], ["M9", 125.080, 163.340], ["M9", 125.080, 166.840], ["M9", 125.080, 170.340], ["M9", 125.080, 173.840], ["M9", 113.080, 259.840], ["M9", 113.080, 263.340], ["M9", 113.080, 266.840], ["M9", 113.080, 270.340], ["M9", 113.080, 273.840], ["M9", 119.080, 259.840], ["M9", 119.080, 263.340], ["M9", 119.080, 266.840], ["M9", 119.080, 270.340], ["M9", 119.080, 273.840], ["M9", 125.080, 259.840], ["M9", 125.080, 263.340], ["M9", 125.080, 266.840], ["M9", 125.080, 270.340], ["M9", 125.080, 273.840], ["M9", 113.080, 359.840], ["M9", 113.080, 363.340], ["M9", 113.080, 366.840], ["M9", 113.080, 370.340], ["M9", 113.080, 373.840], ["M9", 119.080, 359.840], ["M9", 119.080, 363.340], ["M9", 119.080, 366.840], ["M9", 119.080, 370.340], ["M9", 119.080, 373.840], ["M9", 125.080, 359.840], ["M9", 125.080, 363.340], ["M9", 125.080, 366.840], ["M9", 125.080, 370.340], ["M9", 125.080, 373.840], ["M9", 167.080, 9.840], ["M9", 167.080, 13.340], ["M9", 167.080, 16.840], ["M9", 167.080, 20.340], ["M9", 167.080, 23.840], ["M9", 173.080, 9.840], ["M9", 173.080, 13.340], ["M9", 173.080, 16.840], ["M9", 173.080, 20.340], ["M9", 173.080, 23.840], ["M9", 167.080, 109.840], ["M9", 167.080, 113.340], ["M9", 167.080, 116.840], ["M9", 167.080, 120.340], ["M9", 167.080, 123.840], ["M9", 173.080, 109.840], ["M9", 173.080, 113.340], ["M9", 173.080, 116.840], ["M9", 173.080, 120.340], ["M9", 173.080, 123.840], ["M9", 167.080, 209.840], ["M9", 167.080, 213.340], ["M9", 167.080, 216.840], ["M9", 167.080, 220.340], ["M9", 167.080, 223.840], ["M9", 173.080, 209.840], ["M9", 173.080, 213.340], ["M9", 173.080, 216.840], ["M9", 173.080, 220.340], ["M9", 173.080, 223.840], ["M9", 167.080, 309.840], ["M9", 167.080, 313.340], ["M9", 167.080, 316.840], ["M9", 167.080, 320.340], ["M9", 167.080, 323.840], ["M9", 173.080, 309.840], ["M9", 173.080, 313.340], ["M9", 173.080, 316.840], ["M9", 173.080, 320.340], ["M9", 173.080, 323.840], ["M9", 215.080, 59.840], ["M9", 215.080, 63.340], ["M9", 215.080, 66.840], ["M9", 215.080, 70.340], ["M9", 215.080, 73.840], ["M9", 221.080, 59.840], ["M9", 221.080, 63.340], ["M9", 221.080, 66.840], ["M9", 221.080, 70.340], ["M9", 221.080, 73.840], ["M9", 215.080, 159.840], ["M9", 215.080, 163.340], ["M9", 215.080, 166.840], ["M9", 215.080, 170.340], ["M9", 215.080, 173.840], ["M9", 221.080, 159.840], ["M9", 221.080, 163.340], ["M9", 221.080, 166.840], ["M9", 221.080, 170.340], ["M9", 221.080, 173.840], ["M9", 215.080, 259.840], ["M9", 215.080, 263.340], ["M9", 215.080, 266.840], ["M9", 215.080, 270.340], ["M9", 215.080, 273.840], ["M9", 221.080, 259.840], ["M9", 221.080, 263.340], ["M9", 221.080, 266.840], ["M9", 221.080, 270.340], ["M9", 221.080, 273.840], ["M9", 215.080, 359.840], ["M9", 215.080, 363.340], ["M9", 215.080, 366.840], ["M9", 215.080, 370.340], ["M9", 215.080, 373.840], ["M9", 221.080, 359.840], ["M9", 221.080, 363.340], ["M9", 221.080, 366.840], ["M9", 221.080, 370.340], ["M9", 221.080, 373.840]]

# coverage points that no input reaches
[[coverage.exclude]]
module = "tvp_fill_seq"
text = ["if (count == COUNT_BITS'(DRAIN_WAIT - 1)) begin"]
reason = "DRAIN_WAIT is 1 with a BANK_RMW_LATENCY of 4, so both drains end in their first counted cycle"

[[coverage.exclude]]
module = "tvp_fill_seq"
text = ["default: begin"]
reason = "the state register only ever holds one of the eleven named states"

[[coverage.exclude]]
module = "tvp_mbist"
text = ["default: state <= IDLE;"]
reason = "the state register only ever holds one of the six named states"

[[coverage.exclude]]
module = "tvp_lane"
text = ["recip <= (weight_sum < 8'(RECIP_ENTRIES))"]
reason = "nine 4-bit weights sum to at most 135, which the 136-entry table always holds"

[[coverage.exclude]]
module = "tvp_lane"
text = ["if (rounded_x > 24'sd8191) begin", "if (rounded_y > 24'sd8191) begin"]
reason = "with every vector at 1023 the largest rounded result is 8191 (at weight sum 124), which does not exceed the limit, so only the lower limit can be reached"

# Planted faults that only the project's own checks see. They damage the
# hand-off's final netlist, after the ECO, which the scan shift reads with
# the hand-off's chain definitions, or the flow's final netlist (6_final.v,
# from the final stage before the ECO, which only resizes cells and adds
# buffers). Sign-off's copies leave out its own run folders, so the checks
# read these in place of layout/final.v.
[[fault]]
name = "top_tile_scan_out_cut"
build = "python3 tests/faults/plant_netlist.py build/handoff/tahoma_tvp/tahoma_tvp.v --open 'g_tile[2].u_tile' 'scan_out[4]'"
command = '''
python3 tests/scan/scan_shift.py build/handoff/tahoma_tvp/tahoma_tvp.v --top tahoma_tvp \
    --chains build/handoff/tahoma_tvp/tahoma_tvp.scan \
    --block tvp_fill_tile=build/handoff/tvp_fill_tile/tvp_fill_tile.scan \
    --source build/handoff/tvp_fill_tile/tvp_fill_tile.v \
    --source tb/models/fakeregfile_128x64.sv --work build/faults/scan_top
'''
says = "CHECK scan_shift tahoma_tvp FAIL"
needs = ["build/handoff/tahoma_tvp/tahoma_tvp.v",
         "build/handoff/tahoma_tvp/tahoma_tvp.scan",
         "build/handoff/tvp_fill_tile/tvp_fill_tile.v"]

[[fault]]
name = "top_spine_gate_test_enable"
build = "python3 tests/faults/plant_netlist.py build/handoff/tahoma_tvp/tahoma_tvp.v --tie 'g_tile[5].u_spine_clock_gate.u_icg' SE 0"
command = '''
python3 tests/scan/scan_shift.py build/handoff/tahoma_tvp/tahoma_tvp.v --top tahoma_tvp \
    --chains build/handoff/tahoma_tvp/tahoma_tvp.scan \
    --block tvp_fill_tile=build/handoff/tvp_fill_tile/tvp_fill_tile.scan \
    --source build/handoff/tvp_fill_tile/tvp_fill_tile.v \
    --source tb/models/fakeregfile_128x64.sv --work build/faults/scan_top
'''
says = "CHECK scan_shift tahoma_tvp FAIL"
needs = ["build/handoff/tahoma_tvp/tahoma_tvp.v",
         "build/handoff/tahoma_tvp/tahoma_tvp.scan",
         "build/handoff/tvp_fill_tile/tvp_fill_tile.v"]

# Bank 5's compare held at pass. Its macro model fails March C- in bank 5
# alone and keeps the field data intact, so without the fault the run fails
# on the BIST result only; with it, BIST passes.
[[fault]]
name = "bank_compare_held"
build = "python3 tests/faults/plant_netlist.py build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v --tie 'g_bank[5].u_bank.bist_fail$_DFF_P_' D 0"
command = '''
mkdir -p build/faults
python3 tests/bist/bist_netlist.py build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v \
    build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v \
    --macro-model tests/cases/faults/bist_bank5_pattern.sv --work build/faults/bist_bank5 > build/faults/bist_bank5.log || true
cat build/faults/bist_bank5.log
grep -q 'failing macros 0x00000020$' build/faults/bist_bank5.log
'''
says = "CHECK bist_netlist tap PASS"
needs = ["build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v",
         "build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v"]

[[fault]]
name = "tap_test_mode_code"
patch = "tests/cases/faults/tap_test_mode_code.patch"
command = "tools/sim_netlist.sh tests/faults/tap_unit.f tb 1"
says = "FAIL TEST_MODE set by Update-DR"

# the TCK domain takes the raw core reset: its synchronizer passes the raw
# reset in functional mode too, and the copy on TCK behind it is bypassed
# (both of its flip-flops taken out, their two inversions cancelling)
[[fault]]
name = "tck_reset_sync_bypass"
build = '''
python3 tests/faults/plant_netlist.py build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v \
    --invert 'u_core_reset_to_tck.stage2_n$_DFF_PN0_' QN 'u_core_reset_to_tck.stage2_n$_DFF_PN0_' RESETN \
    --remove 'u_core_reset_tck_sync.stage1$_DFF_P_' D QN \
    --remove 'u_core_reset_tck_sync.stage2$_DFF_P_' D QN
'''
command = '''
python3 tests/bist/bist_netlist.py build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v \
    build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v --test reset_core --work build/faults/reset_core
'''
says = "CHECK bist_netlist reset_core FAIL"
needs = ["build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v",
         "build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v"]

[[fault]]
name = "tdo_reset_removed"
build = "python3 tests/faults/plant_netlist.py build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v --tie 'u_tap.jtag_tdo$_DFF_PN0_' RESETN 1"
command = '''
python3 tests/xcheck/xcheck.py --netlist build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v \
    --netlist build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v --work build/faults/xcheck
'''
says = "CHECK xcheck tahoma_tvp FAIL"
needs = ["build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final.v",
         "build/tvp_fill_tile/orfs/results/asap7/tvp_fill_tile/base/6_final.v"]

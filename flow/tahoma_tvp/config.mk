# Tahoma-TVP top: settings of the flow, by stage

export PLATFORM = asap7

# The top's runs are recorded on 8 threads, and the placer and router
# repeat exactly only on the same count.
THREADS = 8
export DESIGN_NAME = tahoma_tvp
export DESIGN_NICKNAME = tahoma_tvp
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
TOP_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

# corners: slow for setup, fast for hold
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# The macro has a typical view only, which serves both corners (derated in
# the constraints). The tile's abstract comes from the tile's flow once it
# exists; until then the floorplan runs on a stand-in of the planned size.
MACRO_NAME = fakeregfile_128x64
MACRO_LEF = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
TILE_VIEWS ?= $(PROJECT_DIR)/build/tvp_fill_tile/views
TILE_LEF ?= $(firstword $(wildcard $(TILE_VIEWS)/tvp_fill_tile.lef) $(PROJECT_DIR)/build/tahoma_tvp/tile/tvp_fill_tile.lef)
TILE_SLOW_LIB ?= $(wildcard $(TILE_VIEWS)/tvp_fill_tile_slow.lib)
TILE_FAST_LIB ?= $(wildcard $(TILE_VIEWS)/tvp_fill_tile_fast.lib)
export ADDITIONAL_LEFS = $(MACRO_LEF) $(TILE_LEF)
# the tile's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(wildcard $(TILE_VIEWS)/tvp_fill_tile.gds)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB) $(TILE_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*

# synthesis: the top's RTL with the tile as a black box; the TAP and the
# reset synchronizers keep their asynchronous-reset flops
DESIGN_JSON = design.json
SYNTH_BLACKBOXES = tvp_fill_tile
DONT_USE_ALLOWED = DFFASRHQNx1*

# floorplan
# The die is derived in top_floorplan.tcl from the tile's size, the spine's
# macro columns and bank strips, the band and the utilization, at 1:1.6.
# The growth is the area that placement adds to the swapped netlist (taps,
# tie cells and buffers). The first placement of the top added 34%, mostly
# buffers that timing-driven placement put on the reset fan-out and the
# tile ports. The strip holds a tile's four banks and its port registers.
# The gap between the macro columns is twice the rows' halo, so that no row
# piece too short for its end caps is left in it.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
# At the 62% limit the band was 20.25 um tall and the spine's south end
# could hold either the output stream's skid storage or the projection: the
# other went up the spine and its paths missed by about 100 ps (top-place-14).
# At 56% the band grew and the spine widened, and the 13-entry skid and the
# projection both fitted at the south end. At 57% the die stays under
# release 1.0's, whose netlist was about 500 cells smaller.
export TOP_UTILIZATION = 57
export TOP_GROWTH = 30
export TOP_ASPECT = 1.6
export TOP_MARGIN = 1.08
export TOP_BAND_HEIGHT = 15.12
# The channels hold no rows (top_tapcell.tcl), so they stay at their
# least and the spare height goes to the band, which holds the output
# stage under its pins, the input stream and the pins' buffers.
export TOP_CHANNEL_MIN = 2.16
export TOP_CHANNEL_MAX = 2.16
# The strip holds a tile's four banks and its port registers, and no other
# cells: the placer keeps the rest of the top out of the strips' regions.
# At 20.52 um the strips were 46% full and the spine's middle 87%, and
# global routing overflowed there (top-place-12); at 14.04 um the strips
# are about two thirds full and the middle 13 um wider (top-place-13).
export TOP_BANK_STRIP = 14.04
export TOP_MACRO_GAP = 2.16
export TOP_SPINE_MIDDLE = 4.32

# macro halos: rows stop this far from the macros and tiles, and above
# and below the tiles by half a channel, so that the channels hold no rows
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/top_tapcell.tcl

# top signals up to M7, M8 and M9 for supplies only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# pins on the south edge
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export TOP_BUMP_PITCH = 50
# height of the spine's north end that gets M6 pairs every 2.7 um (um)
export TOP_M6_NORTH_DEPTH = 35

# placement: the bank strips are regions beside their macros, the chains
# are stitched after global placement, then repair
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_regions.tcl
export TOP_REGION_GATES = 3
export TOP_BAND_GATES = 2
export TOP_BAND_UNITS = stream_in fill_seq
# top_regions.tcl buffers the ports itself, so that the buffers can join
# the band's regions
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_post_global_place.tcl
export PLACE_DENSITY = 0.70

# scan_en reaches about 32,800 flops, so the stitch gives it a tree of
# buffers with 24 loads each
export SCAN_ENABLE_FANOUT = 24

# setup repair after detailed placement, the flow's own step, on the
# constraints read again, then a report of each sign-off mode
PLACE_REPAIR_TIMING = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_read_sdc.tcl
REPORT_MODES = func shift capture bist

# clock tree: clock gates moved to their loads and clock wires estimated
# on M5, a tree of BUFx12-class buffers with 40 ps of the tile's 60 ps
# skew budget for the builder; the tiles' insertion delays come from their
# views. The macros' clock pins are held off the tree and joined to the
# leaf of their bank's nearest register after it, TOP_MACRO_CLOCK_LEVELS
# buffers above it. One level up, the macro's 50 fF came at the end of a
# net that spans the spine, and its clock was 90 ps late (top-route-1), so
# the macros now take the leaf itself. The constraints are then read again
# before the repair.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_clock_tree.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_post_cts.tcl
export TOP_MACRO_CLOCK_LEVELS = 0
export TOP_FABRIC_CLOCK_DELAY = 6

# repair: hold at the fast corner with a margin for extraction
export HOLD_SLACK_MARGIN = 10

# routing: layer adjustments by layer in place of the stock 0.25 on all,
# set ahead of global routing only, since the placer reads them too
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_fastroute.tcl
# Global routing goes on with overflow left, and detailed routing stops
# after a bounded number of passes (top-route-2), which is above what a
# layout without overflow needs. Overflow and router violations then
# reach the stage's summary, and an unrouted net stops the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_post_droute.tcl
# The repair at global routing is on again. On a layout that overflowed it
# took every detour for a long wire and added 91,000 buffers (top-route-1),
# and it was skipped for top-route-2.

# the final report's drop analysis needs a resistance on M8 and M9, which
# the platform leaves without one, and its extraction refuses a layout
# with shorts (top_layer_rc.tcl)
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/top_layer_rc.tcl

FLOORPLAN_SCRIPTS = $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(IO_CONSTRAINTS) $(MACRO_PLACEMENT_TCL) $(PRE_TAPCELL_TCL) $(PDN_TCL)
PLACE_SCRIPTS = $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl $(PRE_REPAIR_TIMING_POST_PLACE_TCL)
CTS_SCRIPTS = $(PRE_CTS_TCL) $(POST_CTS_TCL) $(PROJECT_DIR)/flow/scripts/post_cts.tcl $(PROJECT_DIR)/flow/scripts/top_pdn_north.tcl $(PROJECT_DIR)/flow/tvp_fill_tile/clock_tree.tcl
ROUTE_SCRIPTS = $(PRE_GLOBAL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)
FINAL_SCRIPTS = $(PRE_FINAL_REPORT_TCL)

# Tahoma-TVP top: settings of the flow, by stage

export PLATFORM = asap7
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
# macro columns and bank strips, the band and the 62% target, at 1:1.6.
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
export TOP_UTILIZATION = 62
export TOP_GROWTH = 30
export TOP_ASPECT = 1.6
export TOP_MARGIN = 1.08
export TOP_BAND_HEIGHT = 15.12
# The channels hold no rows (top_tapcell.tcl), so they stay at their
# least and the spare height goes to the band, which holds the output
# stage under its pins, the input stream and the pins' buffers.
export TOP_CHANNEL_MIN = 2.16
export TOP_CHANNEL_MAX = 2.16
export TOP_BANK_STRIP = 20.52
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

# placement: the bank strips are regions beside their macros, the chains
# are stitched after global placement, then repair
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_regions.tcl
export TOP_REGION_GATES = 3
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.70

# scan_en reaches about 27,700 flops, so the stitch gives it a tree of
# buffers with 24 loads each
export SCAN_ENABLE_FANOUT = 24

# setup repair after detailed placement, the flow's own step, on the
# constraints read again, then a report of each sign-off mode
PLACE_REPAIR_TIMING = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_read_sdc.tcl
REPORT_MODES = func shift capture bist

FLOORPLAN_SCRIPTS = $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(IO_CONSTRAINTS) $(MACRO_PLACEMENT_TCL) $(PRE_TAPCELL_TCL) $(PDN_TCL)
PLACE_SCRIPTS = $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(PRE_REPAIR_TIMING_POST_PLACE_TCL)

# Tahoma-TVP build: synthesis and the physical flow of one level at a time
#
#   make synth LEVEL=tvp_fill_tile      then floorplan, place, cts, route, final
#
# Every stage builds under build/LEVEL/ and is redone only when the content
# of its inputs changes (a sha1 of them in the stage's .sha1 file).

LEVEL ?= tvp_fill_tile
BUILD := build/$(LEVEL)
CONFIG := flow/$(LEVEL)/config.mk

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

# The level's flow settings, also read by the stock flow
-include $(CONFIG)

.DEFAULT_GOAL := help
.PHONY: help synth floorplan place cts route final views check-floorplan test-checks ci clean FORCE
FORCE:

help:
	@echo "make TARGET LEVEL=name  (levels: tvp_fill_tile, tahoma_tvp; now $(LEVEL))"
	@echo "  synth            netlist, cell and Vt report: $(BUILD)/synth/"
	@echo "  floorplan        core sized from the synthesis, pins, grid, taps, scan swap"
	@echo "  place            global placement, scan stitch, repair, detailed placement"
	@echo "  cts route final  clock tree, routing and the final database"
	@echo "  views            LEF and slow and fast timing views of the level, from its last stage"
	@echo "  check-floorplan  holds the placed level to its floorplan and scan targets"
	@echo "  test-checks      shows that the floorplan check fails on its bad cases"
	@echo "  ci               the checks of every landing"
	@echo "  clean            removes $(BUILD)/"
	@echo "Variables: THREADS=$(THREADS), RTL_LIST=file (a list in place of designs/$(LEVEL).json)"

# content stamp: $(call stamp,files,settings)
define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(sort $(1)); echo '$(strip $(2))'; } | sha1sum | cut -c1-40 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# ------------------------------------------------------------------------
# synthesis

DESIGN_JSON := designs/$(LEVEL).json
RTL_LIST ?=
ifeq ($(RTL_LIST),)
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 flow/scripts/design_files.py $(DESIGN_JSON))
else
RTL_LIST := flow/$(LEVEL)/rtl.f
endif
endif
ifneq ($(RTL_LIST),)
RTL_FILES := $(shell grep -v '^\#' $(RTL_LIST))
endif

VT_FLAVORS := LVT RVT SLVT
CELL_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVORS),\
    $(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops without a scan twin, and the scan flops and clock gates that the
# floorplan's swap and the RTL bring in; the first two are the platform's.
SYNTH_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* ICG*
# The same for the router, which may resize scan flops and clock gates
FLOW_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v
SYNTH_SDC_FILE ?= flow/constraints/$(LEVEL)_func.sdc
SYNTH_INPUTS := $(RTL_FILES) $(RTL_LIST) $(SYNTH_SDC_FILE) $(wildcard flow/constraints/$(LEVEL)_common.sdc) \
    tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS := $(LEVEL) $(SLOW_CELL_LIBS) $(ADDITIONAL_LIBS) $(SYNTH_DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_BLACKBOXES)

synth: $(SYNTH_DIR)/done.stamp
	@cat $(SYNTH_DIR)/summary.txt

$(SYNTH_DIR)/inputs.sha1: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) $(RTL_FILES))

$(SYNTH_DIR)/done.stamp: $(SYNTH_DIR)/inputs.sha1
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	SYNTH_TOP=$(LEVEL) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f SYNTH_INCLUDE=rtl SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(ADDITIONAL_LIBS)" \
	SYNTH_LEFS="$(CELL_LEFS) $(ADDITIONAL_LEFS)" SYNTH_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" SYNTH_SDC=$(SYNTH_SDC_FILE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) TMPDIR=/tmp \
	$(RUN_SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-046' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/estimate_note.txt || true
	cp $(SYNTH_DIR)/inputs.sha1 $@

# ------------------------------------------------------------------------
# physical flow: the stock flow's stages, with the project's hooks

ORFS_DIR := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_DIR)/results/asap7/$(LEVEL)/base
FLOW_SDC_FILE ?= flow/constraints/$(LEVEL)_flow.sdc

# The core is sized from the synthesized area where the level asks for it
# (FLOORPLAN_UTILIZATION in its config.mk), else its config.mk gives the die.
SIZE_MK := $(BUILD)/floorplan/size.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(ORFS_DIR) FLOW_VARIANT=base \
    $(FLOW_TOOL_VARS) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC_FILE)) \
    DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" FLOORPLAN_SIZE_FILE=$(abspath $(SIZE_MK))

# a stage's database as DEF, for OpenROAD and sign-off
WRITE_DEF = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(RUN_PNR) flow/scripts/write_def.tcl \
    > $(BUILD)/$(1).def.log 2>&1 && ln -sf $(RESULTS)/$(1).odb $(BUILD)/$(1).odb && ln -sf $(RESULTS)/$(1).def $(BUILD)/$(1).def

FLOW_COMMON_INPUTS := $(CONFIG) $(FLOW_SDC_FILE) $(wildcard flow/constraints/$(LEVEL)_*.sdc) tools/tools.mk
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SYNTH_DIR)/summary.txt $(FLOW_COMMON_INPUTS) \
    flow/scripts/size_core.py $(wildcard $(FLOORPLAN_SCRIPTS))
PLACE_INPUTS := $(wildcard $(PLACE_SCRIPTS))

floorplan: $(BUILD)/floorplan/done.stamp
place: $(BUILD)/place/done.stamp
cts: $(BUILD)/cts/done.stamp
route: $(BUILD)/route/done.stamp
final: $(BUILD)/final/done.stamp

$(BUILD)/floorplan/inputs.sha1: $(SYNTH_DIR)/done.stamp FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(ORFS))

$(BUILD)/floorplan/done.stamp: $(BUILD)/floorplan/inputs.sha1
ifneq ($(FLOORPLAN_UTILIZATION),)
	python3 flow/scripts/size_core.py $(SYNTH_DIR)/summary.txt --utilization $(FLOORPLAN_UTILIZATION) \
	    --growth $(FLOORPLAN_GROWTH) --aspect $(FLOORPLAN_ASPECT) --margin $(FLOORPLAN_MARGIN) > $(SIZE_MK)
	cat $(SIZE_MK)
endif
	rm -rf $(ORFS_DIR)/results/asap7/$(LEVEL)/base/[2-6]_* $(ORFS_DIR)/logs/asap7/$(LEVEL)/base/[2-6]_*
	$(ORFS) do-yosys do-1_synth do-floorplan > $(BUILD)/floorplan/flow.log 2>&1 || { tail -30 $(BUILD)/floorplan/flow.log; exit 1; }
	$(call WRITE_DEF,2_floorplan)
	cp $(BUILD)/floorplan/inputs.sha1 $@

$(BUILD)/place/inputs.sha1: $(BUILD)/floorplan/done.stamp FORCE
	$(call stamp,$(BUILD)/floorplan/done.stamp $(PLACE_INPUTS),$(THREADS))

$(BUILD)/place/done.stamp: $(BUILD)/place/inputs.sha1
	rm -rf $(ORFS_DIR)/results/asap7/$(LEVEL)/base/[3-6]_*
	$(ORFS) do-place > $(BUILD)/place/flow.log 2>&1 || { tail -30 $(BUILD)/place/flow.log; exit 1; }
	$(call WRITE_DEF,3_place)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_stage.tcl) REPORT_STAGE=3_place \
	    REPORT_FILE=$(abspath $(BUILD)/place/timing.txt) > $(BUILD)/place/report.log 2>&1 || { tail -30 $(BUILD)/place/report.log; exit 1; }
	cp $(BUILD)/place/inputs.sha1 $@

$(BUILD)/cts/inputs.sha1: $(BUILD)/place/done.stamp FORCE
	$(call stamp,$(BUILD)/place/done.stamp $(wildcard $(CTS_SCRIPTS)),$(THREADS))

$(BUILD)/cts/done.stamp: $(BUILD)/cts/inputs.sha1
	rm -rf $(ORFS_DIR)/results/asap7/$(LEVEL)/base/[4-6]_*
	$(ORFS) do-cts > $(BUILD)/cts/flow.log 2>&1 || { tail -30 $(BUILD)/cts/flow.log; exit 1; }
	$(call WRITE_DEF,4_cts)
	cp $(BUILD)/cts/inputs.sha1 $@

$(BUILD)/route/inputs.sha1: $(BUILD)/cts/done.stamp FORCE
	$(call stamp,$(BUILD)/cts/done.stamp $(wildcard $(ROUTE_SCRIPTS)),$(THREADS))

$(BUILD)/route/done.stamp: $(BUILD)/route/inputs.sha1
	rm -rf $(ORFS_DIR)/results/asap7/$(LEVEL)/base/[5-6]_*
	$(ORFS) do-route > $(BUILD)/route/flow.log 2>&1 || { tail -30 $(BUILD)/route/flow.log; exit 1; }
	$(call WRITE_DEF,5_route)
	cp $(BUILD)/route/inputs.sha1 $@

$(BUILD)/final/inputs.sha1: $(BUILD)/route/done.stamp FORCE
	$(call stamp,$(BUILD)/route/done.stamp,$(THREADS))

$(BUILD)/final/done.stamp: $(BUILD)/final/inputs.sha1
	rm -rf $(ORFS_DIR)/results/asap7/$(LEVEL)/base/6_*
	$(ORFS) do-final > $(BUILD)/final/flow.log 2>&1 || { tail -30 $(BUILD)/final/flow.log; exit 1; }
	$(call WRITE_DEF,6_final)
	cp $(BUILD)/final/inputs.sha1 $@

# Views for the level above, from the latest stage that is built. Each
# corner's timing view is written in a session of its own, and from the
# SDC without its port drivers, which the top's own cells replace.
VIEW_STAGE = $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage))))

views: $(BUILD)/place/done.stamp
	@test -n "$(VIEW_STAGE)" || { echo "views: no stage built"; exit 1; }
	mkdir -p $(BUILD)/views
	cp $(RESULTS)/$(VIEW_STAGE).odb $(RESULTS)/$(firstword $(subst _, ,$(VIEW_STAGE)))_views.odb
	grep -v set_driving_cell $(RESULTS)/$(VIEW_STAGE).sdc > $(RESULTS)/$(firstword $(subst _, ,$(VIEW_STAGE)))_views.sdc
	for corner in slow fast; do \
	    $(ORFS) do-generate_abstract ABSTRACT_SOURCE=$(firstword $(subst _, ,$(VIEW_STAGE)))_views CORNERS=$$corner \
	        > $(BUILD)/views/$$corner.log 2>&1 || { tail -20 $(BUILD)/views/$$corner.log; exit 1; }; \
	    cp $(RESULTS)/$(LEVEL)_$$corner.lib $(BUILD)/views/$(LEVEL)_$$corner.lib; \
	done
	cp $(RESULTS)/$(LEVEL).lef $(BUILD)/views/$(LEVEL).lef
	echo "$(VIEW_STAGE)" > $(BUILD)/views/stage.txt

# ------------------------------------------------------------------------
# checks

check-floorplan: $(BUILD)/place/done.stamp
	python3 flow/scripts/check_floorplan.py --level $(LEVEL) --config $(CONFIG) \
	    --limits signoff/$(LEVEL).limits.toml --placed $(BUILD)/3_place.def --scan $(RESULTS)/scan_chains.txt \
	    $(addprefix --lef ,$(CELL_LEFS) $(ADDITIONAL_LEFS))

test-checks:
	python3 flow/scripts/test_check_floorplan.py

ci:
	$(MAKE) --no-print-directory check-floorplan LEVEL=tvp_fill_tile
	$(MAKE) --no-print-directory test-checks

clean:
	rm -rf $(BUILD)

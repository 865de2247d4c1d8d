# Tahoma-TVP build: synthesis and the physical flow of one level at a time
#
#   make synth LEVEL=tvp_fill_tile      then floorplan, place, cts, route, final, views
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

# The level's flow settings, also read by the stock flow. CI and the whole
# sign-off run each level in a make of its own, and they and the hand-off
# read none themselves, since the settings are exported and would reach
# the other level.
CI_GOALS := ci ci-model ci-bench-top ci-bench-tile ci-flow ci-tile ci-top ci-selftests signoff handoff handoff-views \
    handoff-tvp_fill_tile handoff-tahoma_tvp
ifeq ($(filter $(CI_GOALS),$(MAKECMDGOALS)),)
-include $(CONFIG)
endif

.DEFAULT_GOAL := help
.PHONY: help synth floorplan place cts route final views eco check-floorplan check-top-floorplan bump-sources check-bump-sources test-checks test-top-checks ci clean FORCE
FORCE:

help:
	@echo "make TARGET LEVEL=name  (levels: tvp_fill_tile, tahoma_tvp; now $(LEVEL))"
	@echo "  synth            netlist, cell and Vt report: $(BUILD)/synth/"
	@echo "  floorplan        core sized from the synthesis, pins, grid, taps, scan swap"
	@echo "  place            global placement, scan stitch, repair, detailed placement"
	@echo "  cts route final  clock tree, routing and the final database"
	@echo "  views            LEF, GDS and a timing view of each of VIEW_CORNERS ($(VIEW_CORNERS)), from the last stage"
	@echo "  eco              repairs on the final layout what the sign-off run in SIGNOFF_OUT misses"
	@echo "  check-floorplan  holds the placed level to its floorplan and scan targets"
	@echo "  check-top-floorplan  holds the placed top to its floorplan and views/tahoma_tvp.pins (LEVEL=tahoma_tvp)"
	@echo "  bump-sources     prints sign-off's power sources from the top's floorplan; check-bump-sources compares"
	@echo "  test-checks      shows that the floorplan check fails on its bad cases"
	@echo "  test-top-checks  the same for the top's check (LEVEL=tahoma_tvp)"
	@echo "  handoff          every level's hand-off views under build/handoff/ (HANDOFF_BUILD=dir for other layouts)"
	@echo "  handoff-views    copies the small text views of the hand-off into views/"
	@echo "  rc-correlate     the global router's wire estimate against extraction (LEVEL=tahoma_tvp)"
	@echo "  rc-repair-trial  global routing and its repair with the platform's and the fitted wire values"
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

DESIGN_JSON ?= designs/$(LEVEL).json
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
# A level's DONT_USE_ALLOWED takes patterns off both lists.
SYNTH_DONT_USE_CELLS := $(filter-out $(DONT_USE_ALLOWED),*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* ICG*)
# The same for the router, which may resize scan flops and clock gates
FLOW_DONT_USE_CELLS := $(filter-out $(DONT_USE_ALLOWED),*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*)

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
REPORTS := $(ORFS_DIR)/reports/asap7/$(LEVEL)/base
FLOW_SDC_FILE ?= flow/constraints/$(LEVEL)_flow.sdc

# The core is sized from the synthesized area where the level asks for it
# (FLOORPLAN_UTILIZATION in its config.mk), else its config.mk gives the die.
SIZE_MK := $(BUILD)/floorplan/size.mk

# The stock flow's stages depend on each other's files without make knowing,
# so it always runs one job at a time, even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(ORFS_DIR) FLOW_VARIANT=base \
    $(FLOW_TOOL_VARS) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC_FILE)) FLOW_SDC=$(abspath $(FLOW_SDC_FILE)) \
    DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" FLOORPLAN_SIZE_FILE=$(abspath $(SIZE_MK))

# timing, clock arrival and hold buffers of a saved stage: $(call REPORT,stage,folder)
REPORT = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_stage.tcl) REPORT_STAGE=$(1) \
    REPORT_FILE=$(abspath $(BUILD)/$(2)/timing.txt) > $(BUILD)/$(2)/report.log 2>&1 || { tail -30 $(BUILD)/$(2)/report.log; exit 1; }

# setup and hold of a saved stage in each of the level's REPORT_MODES, each
# with its own SDC: $(call MODE_REPORT,stage,folder)
MODE_REPORT = for mode in $(REPORT_MODES); do \
    $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/mode_timing.tcl) REPORT_STAGE=$(1) MODE_NAME=$$mode \
        MODE_SDC=$(abspath flow/constraints/$(LEVEL)_$$mode.sdc) REPORT_FILE=$(abspath $(BUILD)/$(2)/timing_$$mode.txt) \
        > $(BUILD)/$(2)/report_$$mode.log 2>&1 || { tail -30 $(BUILD)/$(2)/report_$$mode.log; exit 1; }; \
    done

# a stage's database as DEF, for OpenROAD and sign-off
WRITE_DEF = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(RUN_PNR) flow/scripts/write_def.tcl \
    > $(BUILD)/$(1).def.log 2>&1 && ln -sf $(RESULTS)/$(1).odb $(BUILD)/$(1).odb && ln -sf $(RESULTS)/$(1).def $(BUILD)/$(1).def

FLOW_COMMON_INPUTS := $(CONFIG) $(FLOW_SDC_FILE) $(wildcard flow/constraints/$(LEVEL)_*.sdc) tools/tools.mk \
    $(wildcard $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES))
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
	$(ORFS) do-place $(if $(PLACE_REPAIR_TIMING),do-3_6_place_repair_timing) \
	    > $(BUILD)/place/flow.log 2>&1 || { tail -30 $(BUILD)/place/flow.log; exit 1; }
	$(if $(PLACE_REPAIR_TIMING),cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb)
	$(call WRITE_DEF,3_place)
	$(call REPORT,3_place,place)
	$(call MODE_REPORT,3_place,place)
	cp $(BUILD)/place/inputs.sha1 $@

$(BUILD)/cts/inputs.sha1: $(BUILD)/place/done.stamp FORCE
	$(call stamp,$(BUILD)/place/done.stamp $(wildcard $(CTS_SCRIPTS)),$(THREADS))

$(BUILD)/cts/done.stamp: $(BUILD)/cts/inputs.sha1
	rm -rf $(ORFS_DIR)/results/asap7/$(LEVEL)/base/[4-6]_*
	$(ORFS) do-cts > $(BUILD)/cts/flow.log 2>&1 || { tail -30 $(BUILD)/cts/flow.log; exit 1; }
	$(call WRITE_DEF,4_cts)
	$(call REPORT,4_cts,cts)
	cp $(BUILD)/cts/inputs.sha1 $@

$(BUILD)/route/inputs.sha1: $(BUILD)/cts/done.stamp FORCE
	$(call stamp,$(BUILD)/cts/done.stamp $(wildcard $(ROUTE_SCRIPTS)) flow/scripts/open_nets.tcl,$(THREADS))

$(BUILD)/route/done.stamp: $(BUILD)/route/inputs.sha1
	rm -rf $(ORFS_DIR)/results/asap7/$(LEVEL)/base/[5-6]_*
	$(ORFS) do-route > $(BUILD)/route/flow.log 2>&1 || { tail -30 $(BUILD)/route/flow.log; exit 1; }
	$(call WRITE_DEF,5_route)
	$(call REPORT,5_1_grt,route)
	grep -h '^Total \|GRT-0018' $(ORFS_DIR)/logs/asap7/$(LEVEL)/base/5_1_grt.log | tail -2 \
	    | sed 's/^Total /global route overflow, H, V and total: /' >> $(BUILD)/route/timing.txt
	test -f $(REPORTS)/5_route_drc.rpt && \
	    echo "router violations: $$(grep -c violation $(REPORTS)/5_route_drc.rpt)" >> $(BUILD)/route/timing.txt
	ODB_FILE=$(RESULTS)/5_route.odb $(RUN_PNR) flow/scripts/open_nets.tcl > $(BUILD)/route/open_nets.log 2>&1 || \
	    { tail -20 $(BUILD)/route/open_nets.log; exit 1; }
	grep -h '^open nets: [0-9]' $(BUILD)/route/open_nets.log >> $(BUILD)/route/timing.txt
	cp $(BUILD)/route/inputs.sha1 $@

$(BUILD)/final/inputs.sha1: $(BUILD)/route/done.stamp FORCE
	$(call stamp,$(BUILD)/route/done.stamp $(wildcard $(FINAL_SCRIPTS)),$(THREADS))

$(BUILD)/final/done.stamp: $(BUILD)/final/inputs.sha1
	rm -rf $(ORFS_DIR)/results/asap7/$(LEVEL)/base/6_*
	$(ORFS) do-final > $(BUILD)/final/flow.log 2>&1 || { tail -30 $(BUILD)/final/flow.log; exit 1; }
	$(call WRITE_DEF,6_final)
	$(ORFS) do-gds > $(BUILD)/final/gds.log 2>&1 || { tail -30 $(BUILD)/final/gds.log; exit 1; }
	ln -sf $(RESULTS)/6_final.gds $(BUILD)/6_final.gds
	$(call REPORT,6_final,final)
	grep -h '^global route overflow\|^router violations\|^open nets' $(BUILD)/route/timing.txt >> $(BUILD)/final/timing.txt
	cp $(BUILD)/final/inputs.sha1 $@

# Views for the level above, from the latest stage that is built, with its
# extracted parasitics once routed, and the GDS of the final stage. Each
# corner's timing view is written in a session of its own, and from the
# SDC without its port drivers, which the top's own cells replace. A level
# that names a typical corner (typ, with TYP_LIB_FILES) gets its view too.
VIEW_CORNERS ?= slow fast
VIEW_STAGE = $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage))))

# Asked for with a later stage in one make, the views wait for that stage:
# under make -j they were written from the placed database while routing ran.
VIEW_AFTER = $(foreach stage,cts route final eco,$(if $(filter $(stage),$(MAKECMDGOALS)),$(BUILD)/$(stage)/done.stamp))

views: $(BUILD)/place/done.stamp $(VIEW_AFTER)
	@test -n "$(VIEW_STAGE)" || { echo "views: no stage built"; exit 1; }
	mkdir -p $(BUILD)/views
	cp $(RESULTS)/$(VIEW_STAGE).odb $(RESULTS)/$(firstword $(subst _, ,$(VIEW_STAGE)))_views.odb
	if [ -f $(RESULTS)/$(VIEW_STAGE).spef ]; then \
	    cp $(RESULTS)/$(VIEW_STAGE).spef $(RESULTS)/$(firstword $(subst _, ,$(VIEW_STAGE)))_views.spef; fi
	grep -v set_driving_cell $(RESULTS)/$(VIEW_STAGE).sdc > $(RESULTS)/$(firstword $(subst _, ,$(VIEW_STAGE)))_views.sdc
	for corner in $(VIEW_CORNERS); do \
	    $(ORFS) do-generate_abstract ABSTRACT_SOURCE=$(firstword $(subst _, ,$(VIEW_STAGE)))_views CORNERS=$$corner \
	        > $(BUILD)/views/$$corner.log 2>&1 || { tail -20 $(BUILD)/views/$$corner.log; exit 1; }; \
	    cp $(RESULTS)/$(LEVEL)_$$corner.lib $(BUILD)/views/$(LEVEL)_$$corner.lib; \
	done
	cp $(RESULTS)/$(LEVEL).lef $(BUILD)/views/$(LEVEL).lef
	if [ -f $(RESULTS)/6_final.gds ]; then cp $(RESULTS)/6_final.gds $(BUILD)/views/$(LEVEL).gds; fi
	echo "$(VIEW_STAGE)" > $(BUILD)/views/stage.txt

# ------------------------------------------------------------------------
# ECO on the final database, only where the sign-off run in SIGNOFF_OUT
# reports setup, hold or limit misses: repair on its parasitics of the slow
# and fast corners, route the touched nets again, then DEF, GDS and report

SIGNOFF_OUT ?= build/signoff/$(LEVEL)
SIGNOFF_SLOW_CORNER ?= SS
SIGNOFF_FAST_CORNER ?= FF
ECO_INPUTS := $(BUILD)/final/done.stamp $(SIGNOFF_OUT)/report.json flow/scripts/eco.tcl flow/scripts/signoff_misses.py \
    tools/eco_settings.tcl

# The ECO's repair margins, in ps. Setup keeps 10: the project's flat
# timing, whose mean clock arrival for the port budgets takes in the tiles'
# registers too, read the top's worst input path 7.3 ps short where
# sign-off read 0.1 ps (top-signoff-4). Hold repairs only what misses, so
# its margin is just under 0: at 0 the repair also padded 189 endpoints that
# meet hold narrowly, with 169 buffers, in a trial on top-route-10.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= -0.01

# Every ECO starts from the final stage's database (6_eco_start, kept at
# the first ECO and removed when the final stage is redone), so that an ECO
# after a new sign-off run replaces the last one instead of adding to it.

eco: $(BUILD)/eco/done.stamp

$(BUILD)/eco/inputs.sha1: $(BUILD)/final/done.stamp FORCE
	$(call stamp,$(ECO_INPUTS),$(THREADS) $(SIGNOFF_OUT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(BUILD)/eco/done.stamp: $(BUILD)/eco/inputs.sha1
	python3 flow/scripts/signoff_misses.py $(SIGNOFF_OUT)/report.json > $(BUILD)/eco/misses.txt; \
	    test $$? -le 1 || { cat $(BUILD)/eco/misses.txt; exit 1; }
	cat $(BUILD)/eco/misses.txt
	if grep -q '^miss ' $(BUILD)/eco/misses.txt; then \
	    test -f $(RESULTS)/6_eco_start.odb || { cp $(RESULTS)/6_final.odb $(RESULTS)/6_eco_start.odb && \
	        cp $(RESULTS)/6_final.sdc $(RESULTS)/6_eco_start.sdc; } || exit 1; \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) $(ECO_TOOL_VARS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	        ECO_SPEF_SLOW=$(abspath $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_SLOW_CORNER).spef) \
	        ECO_SPEF_FAST=$(abspath $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_FAST_CORNER).spef) \
	        > $(BUILD)/eco/flow.log 2>&1 || { tail -30 $(BUILD)/eco/flow.log; exit 1; }; \
	    $(call WRITE_DEF,6_final) || exit 1; \
	    $(ORFS) do-gds > $(BUILD)/eco/gds.log 2>&1 || { tail -30 $(BUILD)/eco/gds.log; exit 1; }; \
	    $(call REPORT,6_final,eco); \
	fi
	cp $(BUILD)/eco/inputs.sha1 $@

# ------------------------------------------------------------------------
# checks

check-floorplan: $(BUILD)/place/done.stamp
	python3 flow/scripts/check_floorplan.py --level $(LEVEL) --config $(CONFIG) \
	    --limits signoff/$(LEVEL).limits.toml --placed $(BUILD)/3_place.def --scan $(RESULTS)/scan_chains.txt \
	    $(addprefix --lef ,$(CELL_LEFS) $(ADDITIONAL_LEFS))

check-top-floorplan: $(BUILD)/place/done.stamp
	python3 flow/scripts/check_top_floorplan.py $(BUILD)/3_place.def --scan $(RESULTS)/scan_chains.txt \
	    --pin-order $(HANDOFF_VIEWS_DIR)/$(LEVEL).pins $(addprefix --lef ,$(CELL_LEFS) $(ADDITIONAL_LEFS))

# sign-off's power sources at the top: points on the M9 straps under each
# bump of the floorplan; the check fails where the configuration's differ
bump-sources: $(BUILD)/floorplan/done.stamp
	python3 flow/scripts/bump_sources.py $(BUILD)/floorplan/flow.log $(BUILD)/2_floorplan.def

check-bump-sources: $(BUILD)/floorplan/done.stamp
	python3 flow/scripts/bump_sources.py $(BUILD)/floorplan/flow.log $(BUILD)/2_floorplan.def > $(BUILD)/floorplan/sources.toml
	grep '^sources\.' signoff/$(LEVEL).toml | diff -q - $(BUILD)/floorplan/sources.toml > /dev/null || \
	    { echo "check-bump-sources: signoff/$(LEVEL).toml's [power] sources differ from the floorplan's (make bump-sources)"; exit 1; }
	@echo "check-bump-sources: signoff/$(LEVEL).toml's [power] sources match the floorplan"

test-checks:
	python3 flow/scripts/test_check_floorplan.py

test-top-checks: $(BUILD)/place/done.stamp
	python3 flow/scripts/test_check_top_floorplan.py $(addprefix --lef ,$(CELL_LEFS) $(ADDITIONAL_LEFS))


clean:
	rm -rf $(BUILD)

# equivalence, the project's own checks, the hand-off, CI and the whole sign-off
include tools/equiv.mk
include flow/checks.mk
include flow/handoff.mk
include flow/ci.mk
include flow/rc.mk

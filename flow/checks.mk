# The project's own sign-off scripts, for the root Makefile to include
#
# They read the sign-off's output folders of both levels and the levels'
# builds. Point CHECKS_TOP_OUT, CHECKS_BLOCK_OUT, CHECKS_TOP_BUILD and
# CHECKS_BLOCK_BUILD elsewhere to run them on another build.

FLOW_HOME ?= /opt/orfs/flow
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_TOP ?= tahoma_tvp
CHECKS_BLOCK ?= tvp_fill_tile
CHECKS_TOP_OUT ?= build/signoff/$(CHECKS_TOP)
CHECKS_BLOCK_OUT ?= build/signoff/$(CHECKS_BLOCK)
CHECKS_TOP_BUILD ?= build/$(CHECKS_TOP)
CHECKS_BLOCK_BUILD ?= build/$(CHECKS_BLOCK)
CHECKS_TOP_RESULTS = $(CHECKS_TOP_BUILD)/orfs/results/asap7/$(CHECKS_TOP)/base
CHECKS_BLOCK_RESULTS = $(CHECKS_BLOCK_BUILD)/orfs/results/asap7/$(CHECKS_BLOCK)/base
CHECKS_MODES ?= func shift capture bist
CHECKS_CORNERS ?= slow fast
CHECKS_SDC_DIR ?= flow/constraints
CHECKS_TOP_SDC ?= $(CHECKS_SDC_DIR)/$(CHECKS_TOP)_$(1).sdc
CHECKS_BLOCK_SDC ?= $(CHECKS_SDC_DIR)/$(CHECKS_BLOCK)_$(1).sdc
CHECKS_WORK ?= build/checks/run
CHECKS_STA ?= sta -no_init -exit
CHECKS_PYTHON ?= python3

# corners: Liberty of the three Vt, the macro's typical-only view, and the
# name of the sign-off's parasitics
CHECKS_LIB_DIR := $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*)))
CHECKS_MACRO_LIBS ?= $(CHECKS_LIB_DIR)/fakeregfile_128x64.lib
CHECKS_LIBS_slow = $(call CHECKS_CELL_LIBS,SS) $(CHECKS_MACRO_LIBS)
CHECKS_LIBS_fast = $(call CHECKS_CELL_LIBS,FF) $(CHECKS_MACRO_LIBS)
CHECKS_SPEF_slow = SS
CHECKS_SPEF_fast = FF

# LEF views for cell areas and classes
CHECKS_CELL_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_LEFS ?= $(CHECKS_CELL_LEFS) $(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef \
    $(CHECKS_BLOCK_BUILD)/views/$(CHECKS_BLOCK).lef

# each level's chain definitions, as make handoff writes them from its final netlist
CHECKS_TOP_CHAINS ?= build/handoff/$(CHECKS_TOP)/$(CHECKS_TOP).scan
CHECKS_BLOCK_CHAINS ?= build/handoff/$(CHECKS_BLOCK)/$(CHECKS_BLOCK).scan
CHECKS_MACRO_MODEL ?= tb/models/fakeregfile_128x64.sv

# limits of the specification
CHECKS_SKEW_BLOCK_PS ?= 60
CHECKS_SKEW_FLAT_PS ?= 120
CHECKS_MAX_HOLD_PCT ?= 7
CHECKS_MAX_SLVT_PCT ?= 35
CHECKS_MACRO_MW ?= 1.6
CHECKS_IR_TOP_PCT ?= 1.6
CHECKS_IR_BLOCK_PCT ?= 0.8
CHECKS_IR_TOTAL_PCT ?= 3
CHECKS_IR_SCALE ?= 1.25

.PHONY: checks checks-flat checks-clock checks-cell-mix checks-scan checks-xcheck checks-bist checks-ir \
    checks-selftest checks-selftest-timing checks-selftest-ir checks-selftest-shift-skew checks-reset-sweep \
    checks-selftest-sweep checks-reset-copies

checks: checks-flat checks-clock checks-shift-skew checks-cell-mix checks-scan checks-xcheck checks-bist checks-ir

# one timing session: $(call checks_session,script,levels,mode,corner,sdc,name[,command])
checks_session = FLAT_LEVELS="$(2)" FLAT_SPEF=$(CHECKS_SPEF_$(4)) FLAT_MODE=$(3) FLAT_CORNER=$(4) \
    FLAT_ROLE=$(4) FLAT_SDC=$(5) FLAT_OUT=$(CHECKS_WORK)/timing/$(6) FLAT_LIBS="$(CHECKS_LIBS_$(4))" \
    CLOCK_SKEW_BLOCK_PS=$(CHECKS_SKEW_BLOCK_PS) CLOCK_SKEW_FLAT_PS=$(CHECKS_SKEW_FLAT_PS) \
    CLOCK_SKIP_CELLS="fakeregfile*" $(or $(7),$(CHECKS_STA)) flow/scripts/$(1)

# the same with its log kept and its figures shown
define checks_timing
	@mkdir -p $(CHECKS_WORK)/timing
	$(call checks_session,$(1),$(2),$(3),$(4),$(5),$(6)) > $(CHECKS_WORK)/timing/$(6).log 2>&1; \
	status=$$?; grep -E '^(FIGURE|NOTE|MISS|ERROR|CHECK) ' $(CHECKS_WORK)/timing/$(6).log; \
	test $$status -eq 0 || { echo "$(6): exit $$status, see $(CHECKS_WORK)/timing/$(6).log"; exit 1; }
endef

CHECKS_FLAT_LEVELS = $(CHECKS_TOP) $(CHECKS_TOP_OUT) $(CHECKS_BLOCK) $(CHECKS_BLOCK_OUT)

# one target a mode and corner, so that make -j2 runs two sessions
define checks_mode_corner
.PHONY: checks-flat-$(1)-$(2) checks-clock-$(1)-$(2) checks-clock-block-$(1)-$(2)
checks-flat-$(1)-$(2):
	$$(call checks_timing,flat_timing.tcl,$$(CHECKS_FLAT_LEVELS),$(1),$(2),$$(call CHECKS_TOP_SDC,$(1)),flat_$(1)_$(2))
checks-clock-$(1)-$(2):
	$$(call checks_timing,clock_report.tcl,$$(CHECKS_FLAT_LEVELS),$(1),$(2),$$(call CHECKS_TOP_SDC,$(1)),clock_$(1)_$(2))
checks-clock-block-$(1)-$(2):
	$$(call checks_timing,clock_report.tcl,$$(CHECKS_BLOCK) $$(CHECKS_BLOCK_OUT),$(1),$(2),$$(call CHECKS_BLOCK_SDC,$(1)),clock_block_$(1)_$(2))
checks-flat: checks-flat-$(1)-$(2)
checks-clock: checks-clock-$(1)-$(2) checks-clock-block-$(1)-$(2)
endef
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_mode_corner,$(mode),$(corner)))))

# Skew between the three clock ports in shift mode: each port early and
# late against the other two, and the three spread out, with setup at the
# slow corner and hold at the fast one. Each session holds about 4.5 GB
# and takes 20 to 35 minutes. The limit is the skew that the Tahoma-TVP
# test modes note (Shift timing) asks the chip to hold.
CHECKS_SHIFT_SKEW_PS ?= 1000
CHECKS_SHIFT_SKEW_SEARCH_PS ?= 2500
CHECKS_SHIFT_SKEW_RESOLUTION_PS ?= 1
CHECKS_SHIFT_SKEW_THREADS ?= 4
CHECKS_SHIFT_SKEW_PORTS ?= core_clk fabric_clk jtag_tck
CHECKS_SHIFT_SKEW_CASES ?= *
CHECKS_SHIFT_SKEW_STA ?= sta -no_init -exit -threads $(CHECKS_SHIFT_SKEW_THREADS)
# $(call checks_shift_skew,check,corner,name,levels,limit,cases)
checks_shift_skew = SKEW_CHECK=$(1) SKEW_LIMIT_PS=$(5) SKEW_CASES="$(6)" \
    SKEW_SEARCH_PS=$(CHECKS_SHIFT_SKEW_SEARCH_PS) SKEW_RESOLUTION_PS=$(CHECKS_SHIFT_SKEW_RESOLUTION_PS) \
    SKEW_PORTS="$(CHECKS_SHIFT_SKEW_PORTS)" SKEW_CHAINS="$(CHECKS_TOP_CHAINS) $(CHECKS_BLOCK_CHAINS)" \
    $(call checks_session,shift_skew.tcl,$(4),shift,$(2),$(call CHECKS_TOP_SDC,shift),$(3),$(CHECKS_SHIFT_SKEW_STA))

.PHONY: checks-shift-skew checks-shift-skew-setup checks-shift-skew-hold
checks-shift-skew: checks-shift-skew-setup checks-shift-skew-hold

define checks_shift_skew_run
	@mkdir -p $(CHECKS_WORK)/timing
	$(call checks_shift_skew,$(1),$(2),$(3),$(CHECKS_FLAT_LEVELS),$(CHECKS_SHIFT_SKEW_PS),$(CHECKS_SHIFT_SKEW_CASES)) \
	    > $(CHECKS_WORK)/timing/$(3).log 2>&1; \
	status=$$?; grep -E '^(FIGURE|PATH|MISS|ERROR|CHECK) ' $(CHECKS_WORK)/timing/$(3).log; \
	test $$status -eq 0 || { echo "$(3): exit $$status, see $(CHECKS_WORK)/timing/$(3).log"; exit 1; }
endef

checks-shift-skew-setup:
	$(call checks_shift_skew_run,setup,slow,shift_skew_setup_slow)
checks-shift-skew-hold:
	$(call checks_shift_skew_run,hold,fast,shift_skew_hold_fast)

# hold buffers and Vt mix of each level's final netlist
CHECKS_CELL_MIX = $(CHECKS_PYTHON) flow/scripts/cell_mix.py \
    --max-hold-pct $(CHECKS_MAX_HOLD_PCT) --max-slvt-pct $(CHECKS_MAX_SLVT_PCT)

checks-cell-mix:
	$(CHECKS_CELL_MIX) $(addprefix --lef ,$(CHECKS_LEFS)) --top $(CHECKS_BLOCK) $(CHECKS_BLOCK_OUT)/layout/final.v
	$(CHECKS_CELL_MIX) $(addprefix --lef ,$(CHECKS_LEFS)) --top $(CHECKS_TOP) $(CHECKS_TOP_OUT)/layout/final.v

# scan shift through every chain, in the tile alone and from the top's ports,
# against each level's chain definitions
checks-scan:
	$(CHECKS_PYTHON) tests/scan/scan_shift.py $(CHECKS_BLOCK_OUT)/layout/final.v --top $(CHECKS_BLOCK) \
	    --chains $(CHECKS_BLOCK_CHAINS) --work $(CHECKS_WORK)/scan_$(CHECKS_BLOCK)
	$(CHECKS_PYTHON) tests/scan/scan_shift.py $(CHECKS_TOP_OUT)/layout/final.v --top $(CHECKS_TOP) \
	    --chains $(CHECKS_TOP_CHAINS) --block $(CHECKS_BLOCK)=$(CHECKS_BLOCK_CHAINS) \
	    --source $(CHECKS_BLOCK_OUT)/layout/final.v --source $(CHECKS_MACRO_MODEL) \
	    --work $(CHECKS_WORK)/scan_$(CHECKS_TOP)

# no control output unknown after the resets, on the RTL and the netlists
checks-xcheck:
	$(CHECKS_PYTHON) tests/xcheck/xcheck.py --work $(CHECKS_WORK)/xcheck_rtl
	$(CHECKS_PYTHON) tests/xcheck/xcheck.py --netlist $(CHECKS_TOP_OUT)/layout/final.v \
	    --netlist $(CHECKS_BLOCK_OUT)/layout/final.v --work $(CHECKS_WORK)/xcheck_netlist

# the top testbench's BIST run on the final netlists
checks-bist:
	$(CHECKS_PYTHON) tests/bist/bist_netlist.py $(CHECKS_TOP_OUT)/layout/final.v \
	    $(CHECKS_BLOCK_OUT)/layout/final.v --macro-model $(CHECKS_MACRO_MODEL) --work $(CHECKS_WORK)/bist

# Static drop of the top's final database at the specification's 1.6 mW a
# macro, with sign-off's instance powers for the other cells and the tile's
# own sign-off power for each tile. Sign-off's ir check can't stand in for
# it, since it adds the macro power to the macro view's Liberty power.
CHECKS_IR_ODB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
CHECKS_IR_FLOOR_LOG ?= $(CHECKS_TOP_BUILD)/floorplan/flow.log
CHECKS_IR_FLOOR_DEF ?= $(CHECKS_TOP_RESULTS)/2_floorplan.def
CHECKS_IR = $(CHECKS_PYTHON) flow/scripts/ir_check.py --estimate "$(RUN_IR_ESTIMATE)" --odb $(CHECKS_IR_ODB) \
    --powers $(CHECKS_TOP_OUT)/power/instances.tsv --tile-report $(CHECKS_BLOCK_OUT)/report.json \
    --macro-mw $(CHECKS_MACRO_MW) --max-pct $(CHECKS_IR_TOP_PCT) --max-tile-pct $(CHECKS_IR_BLOCK_PCT) \
    --scale $(CHECKS_IR_SCALE) --max-total-pct $(CHECKS_IR_TOTAL_PCT)

checks-ir:
	@mkdir -p $(CHECKS_WORK)/ir
	for net in VDD VSS; do \
	    $(CHECKS_PYTHON) flow/scripts/bump_sources.py $(CHECKS_IR_FLOOR_LOG) $(CHECKS_IR_FLOOR_DEF) --vsrc $$net \
	        > $(CHECKS_WORK)/ir/$$net.vsrc || exit 1; \
	done
	$(CHECKS_IR) --sources VDD=$(CHECKS_WORK)/ir/VDD.vsrc --sources VSS=$(CHECKS_WORK)/ir/VSS.vsrc \
	    --work $(CHECKS_WORK)/ir > $(CHECKS_WORK)/ir/ir_check.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|NOTE|MISS|ERROR|CHECK) ' $(CHECKS_WORK)/ir/ir_check.log; \
	test $$status -eq 0 || { echo "ir_check: exit $$status, see $(CHECKS_WORK)/ir/ir_check.log"; exit 1; }

# The top testbench's BIST reset sweeps over every core cycle of their windows, which
# the sign-off bench takes only at chosen cycles to keep within its time. It reads no flow output.
checks-reset-sweep:
	sh tests/unit/reset_sweep.sh $(CHECKS_WORK)/reset_sweep

# The core reset's copies in the fabric and TCK domains, and the fabric reset's
# and TRST's copies in the core domain, change only at a rising edge of their own
# clock, whatever the phase of the reset. A timing window can't be simulated, so
# this is what stands for the crossing in the RTL.
CHECKS_RESET_COPIES = sh tests/unit/reset_copies.sh $(1) "$(call UNIT_BENCH,tvp_core_reset_copies_tb,$(1)/files.f)"

checks-reset-copies:
	$(call CHECKS_RESET_COPIES,$(CHECKS_WORK)/reset_copies)

# Each script must fail on its bad case in tests/cases/: exit 1 for a miss,
# 2 for an input that it can't read. $(call checks_expect,status,name,command)
define checks_expect
	@mkdir -p $(CHECKS_WORK)/selftest
	@$(3) > $(CHECKS_WORK)/selftest/$(2).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|MISS|ERROR|CHECK) ' $(CHECKS_WORK)/selftest/$(2).log | head -12; \
	if [ $$status -eq $(1) ]; then echo "SELFTEST $(2): exit $$status as expected"; \
	else echo "SELFTEST $(2): exit $$status, expected $(1)"; exit 1; fi
endef

CHECKS_CELL_MIX_CASE = $(CHECKS_CELL_MIX) $(addprefix --lef ,$(CHECKS_CELL_LEFS))
CHECKS_SCAN_CASE = $(CHECKS_PYTHON) tests/scan/scan_shift.py tests/cases/scan_case.v --top scan_case \
    --source rtl/tvp_pkg.sv --source rtl/tvp_sync.sv --source rtl/tvp_tap.sv \
    --test-mode u_tap.test_mode
CHECKS_SCAN_CASE_CHAINS = $(CHECKS_WORK)/selftest/scan_case.scan
CHECKS_XCHECK_CASE = $(CHECKS_PYTHON) tests/xcheck/xcheck.py --rtl tests/cases/xcheck_case.sv --test-mode test_mode

# the cases that need no build
checks-selftest:
	$(call checks_expect,0,cell_mix_light,$(CHECKS_CELL_MIX_CASE) tests/cases/cell_mix_light.v)
	$(call checks_expect,1,cell_mix_hold_heavy,$(CHECKS_CELL_MIX_CASE) tests/cases/cell_mix_hold_heavy.v)
	$(call checks_expect,2,cell_mix_unparsed,$(CHECKS_CELL_MIX_CASE) tests/cases/cell_mix_unparsed.v)
	@mkdir -p $(CHECKS_WORK)/selftest
	$(CHECKS_PYTHON) flow/scripts/scan_chains.py tests/cases/scan_case.v --top scan_case \
	    $(addprefix --lef ,$(CHECKS_CELL_LEFS)) --out $(CHECKS_SCAN_CASE_CHAINS)
	$(call checks_expect,0,scan_case,$(CHECKS_SCAN_CASE) --chains $(CHECKS_SCAN_CASE_CHAINS) \
	    --work $(CHECKS_WORK)/selftest/scan_case)
	$(call checks_expect,1,scan_case_short,$(CHECKS_SCAN_CASE) --chains tests/cases/scan_case_short.scan \
	    --work $(CHECKS_WORK)/selftest/scan_case_short)
	$(call checks_expect,1,scan_case_swapped,$(CHECKS_SCAN_CASE) --chains tests/cases/scan_case_swapped.scan \
	    --work $(CHECKS_WORK)/selftest/scan_case_swapped)
	$(call checks_expect,1,scan_case_domain,$(CHECKS_SCAN_CASE) --chains tests/cases/scan_case_domain.scan \
	    --work $(CHECKS_WORK)/selftest/scan_case_domain)
	$(call checks_expect,0,xcheck_case_good,$(CHECKS_XCHECK_CASE) --top xcheck_case_good \
	    --work $(CHECKS_WORK)/selftest/xcheck_good)
	$(call checks_expect,1,xcheck_case_bad,$(CHECKS_XCHECK_CASE) --top xcheck_case_bad \
	    --work $(CHECKS_WORK)/selftest/xcheck_bad)
	$(call checks_expect,1,tile_clock_gate_open,sh tests/unit/tile_clock.sh $(CHECKS_WORK)/selftest/tile_clock \
	    tests/cases/tile_clock_gate_open.sed)
	$(call checks_expect,1,reset_copy_bypass,$(call CHECKS_RESET_COPIES,$(CHECKS_WORK)/selftest/reset_copies) \
	    tests/cases/reset_copy_bypass.sed)
	$(call checks_expect,1,fabric_reset_copy_bypass,$(call CHECKS_RESET_COPIES,$(CHECKS_WORK)/selftest/fabric_reset_copies) \
	    tests/cases/fabric_reset_copy_bypass.sed)
	@echo "SELFTEST all cases behaved as expected"

# The full reset sweep's bad cases take about five minutes each, so they
# stand apart from the cases that CI runs at every landing.
checks-selftest-sweep:
	$(call checks_expect,1,bist_sweep_skip_cycle,sh tests/unit/reset_sweep.sh $(CHECKS_WORK)/selftest/reset_sweep \
	    tests/cases/bist_sweep_skip_cycle.sed)
	$(call checks_expect,1,bist_sweep_skip_cycle0,sh tests/unit/reset_sweep.sh $(CHECKS_WORK)/selftest/reset_sweep_cycle0 \
	    tests/cases/bist_sweep_skip_cycle0.sed)
	@echo "SELFTEST both sweep cases behaved as expected"

# The timing scripts, the BIST run and the drop estimate need built levels:
# the func mode's constraints made impossible, a tile without parasitics, a
# port skew limit above what setup tolerates, a macro model with a stuck
# bit, one VDD bump at the die's corner and a power table with a torn line.
CHECKS_SELFTEST_MODE ?= func
CHECKS_SKEW_NO_SPEF = $(CHECKS_WORK)/selftest/skew_no_spef
CHECKS_SHIFT_SKEW_OVER_PS ?= 2400
checks-selftest-timing: checks-selftest-ir checks-selftest-shift-skew
	$(call checks_expect,1,flat_timing_overclock,CHECKS_BASE_SDC=$(call CHECKS_TOP_SDC,$(CHECKS_SELFTEST_MODE)) \
	    $(call checks_session,flat_timing.tcl,$(CHECKS_FLAT_LEVELS),$(CHECKS_SELFTEST_MODE),slow,tests/cases/flat_timing_overclock.sdc,selftest_flat))
	$(call checks_expect,1,clock_report_tight_slew,CHECKS_BASE_SDC=$(call CHECKS_TOP_SDC,$(CHECKS_SELFTEST_MODE)) \
	    $(call checks_session,clock_report.tcl,$(CHECKS_FLAT_LEVELS),$(CHECKS_SELFTEST_MODE),slow,tests/cases/clock_report_tight_slew.sdc,selftest_clock))
	$(call checks_expect,1,bist_stuck_regfile,$(CHECKS_PYTHON) tests/bist/bist_netlist.py \
	    $(CHECKS_TOP_OUT)/layout/final.v $(CHECKS_BLOCK_OUT)/layout/final.v \
	    --macro-model tests/cases/bist_stuck_regfile.sv --work $(CHECKS_WORK)/selftest/bist)
	@echo "SELFTEST all timing and BIST cases behaved as expected"

checks-selftest-shift-skew:
	@mkdir -p $(CHECKS_SKEW_NO_SPEF)/layout
	ln -sf $(abspath $(CHECKS_BLOCK_OUT)/layout/final.v) $(CHECKS_SKEW_NO_SPEF)/layout/final.v
	$(call checks_expect,2,shift_skew_missing_spef,$(call checks_shift_skew,hold,fast,selftest_skew_spef,\
	    $(CHECKS_TOP) $(CHECKS_TOP_OUT) $(CHECKS_BLOCK) $(CHECKS_SKEW_NO_SPEF),$(CHECKS_SHIFT_SKEW_PS),*))
	$(call checks_expect,1,shift_skew_over_limit,$(call checks_shift_skew,setup,slow,selftest_skew_limit,\
	    $(CHECKS_FLAT_LEVELS),$(CHECKS_SHIFT_SKEW_OVER_PS),core_clk_late))
	@echo "SELFTEST both shift skew cases behaved as expected"

checks-selftest-ir:
	$(call checks_expect,1,ir_distant_bump,$(CHECKS_IR) --sources VDD=tests/cases/ir_distant_bump.vsrc \
	    --work $(CHECKS_WORK)/selftest/ir_distant_bump)
	$(call checks_expect,2,ir_unparsed_powers,$(CHECKS_IR) --powers tests/cases/ir_unparsed_powers.tsv \
	    --sources VDD=tests/cases/ir_distant_bump.vsrc --work $(CHECKS_WORK)/selftest/ir_unparsed_powers)
	@echo "SELFTEST all drop-estimate cases behaved as expected"

# Equivalence of a level's last netlist to its RTL, included by the Makefile:
#   make equiv LEVEL=name     make equiv-selftest

.PHONY: equiv equiv-selftest

EQUIV_DIR := build/equiv/$(LEVEL)
EQUIV_BUDGET ?= 1800
EQUIV_LIBS = $(SLOW_CELL_LIBS) $(ADDITIONAL_LIBS)
RUN_EQUIV_CHECK = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) python3 tools/equiv.py \
    --budget $(EQUIV_BUDGET) --threads $(THREADS) --box-tie scan_in $(addprefix --lib ,$(EQUIV_LIBS))

# The last saved stage's database, else synthesis. The stage's netlist is
# written afresh from its database, since an ECO changes the final database
# after the flow's own netlist was written.
EQUIV_STAGE := $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(if $(wildcard $(RESULTS)/$(stage).odb),$(stage))))
EQUIV_NETLIST := $(if $(EQUIV_STAGE),$(EQUIV_DIR)/netlist/$(EQUIV_STAGE).v,$(SYNTH_NETLIST))
EQUIV_SOURCE := $(if $(EQUIV_STAGE),the $(EQUIV_STAGE) database,synthesis)

ifneq ($(EQUIV_STAGE),)
$(EQUIV_DIR)/netlist/$(EQUIV_STAGE).sha1: FORCE
	$(call stamp,$(RESULTS)/$(EQUIV_STAGE).odb tools/equiv.tcl,$(EQUIV_STAGE))

$(EQUIV_NETLIST): $(EQUIV_DIR)/netlist/$(EQUIV_STAGE).sha1
	EQUIV_ODB=$(RESULTS)/$(EQUIV_STAGE).odb EQUIV_NETLIST=$@ $(RUN_PNR) tools/equiv.tcl \
	    > $(EQUIV_DIR)/netlist/$(EQUIV_STAGE).log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist/$(EQUIV_STAGE).log; exit 1; }
endif

# A level whose chains are stitched across black boxes is proved in two
# steps: synthesis against the RTL, then the stage's netlist against
# synthesis register by register, with the scan data pins cut. Proved
# against the RTL at once, its placed and routed netlists ended with no
# answer (exit 2), 15 to 30 minutes in.
EQUIV_TWO_STEP_LEVELS ?= tahoma_tvp
EQUIV_TWO_STEP := $(if $(EQUIV_STAGE),$(filter $(LEVEL),$(EQUIV_TWO_STEP_LEVELS)))
EQUIV_SCAN_DATA_PIN ?= SI
RUN_EQUIV_STEP = $(RUN_EQUIV_CHECK) --golden-netlist $(SYNTH_NETLIST) --tie-cell-pin $(EQUIV_SCAN_DATA_PIN)

equiv: $(if $(EQUIV_STAGE),$(EQUIV_NETLIST))
	@test -f $(EQUIV_NETLIST) || { echo "equiv: $(LEVEL) has no netlist yet ($(EQUIV_NETLIST))"; exit 1; }
	@echo "equiv: $(LEVEL), netlist from $(EQUIV_SOURCE)$(if $(EQUIV_TWO_STEP), by way of synthesis)"
ifneq ($(EQUIV_TWO_STEP),)
	$(RUN_EQUIV_CHECK) $(LEVEL) $(SYNTH_NETLIST) $(EQUIV_DIR)/synth
	$(RUN_EQUIV_STEP) $(LEVEL) $(EQUIV_NETLIST) $(EQUIV_DIR)/check
else
	$(RUN_EQUIV_CHECK) $(LEVEL) $(EQUIV_NETLIST) $(EQUIV_DIR)/check
endif

# The check must find one gate changed in a copy of the netlist: the first
# two-input AND becomes an OR, by the committed sed script.
EQUIV_BAD_EDIT := tests/cases/equiv_bad_gate.sed

equiv-selftest: $(if $(EQUIV_STAGE),$(EQUIV_NETLIST))
	@test -f $(EQUIV_NETLIST) || { echo "equiv-selftest: $(LEVEL) has no netlist yet"; exit 1; }
	mkdir -p $(EQUIV_DIR)/selftest
	sed -f $(EQUIV_BAD_EDIT) $(EQUIV_NETLIST) > $(EQUIV_DIR)/selftest/bad.v
	@changed=$$(diff $(EQUIV_NETLIST) $(EQUIV_DIR)/selftest/bad.v | grep -c '^>'); \
	    test "$$changed" = 1 || { echo "equiv-selftest: the edit changed $$changed lines, not one"; exit 1; }
	@diff $(EQUIV_NETLIST) $(EQUIV_DIR)/selftest/bad.v || true
	@$(if $(EQUIV_TWO_STEP),$(RUN_EQUIV_STEP),$(RUN_EQUIV_CHECK)) $(LEVEL) $(EQUIV_DIR)/selftest/bad.v $(EQUIV_DIR)/selftest/check; status=$$?; \
	    if [ $$status = 1 ]; then echo "equiv-selftest: the changed gate was found"; \
	    else echo "equiv-selftest: FAILED, the check ended with $$status on a changed netlist"; exit 1; fi

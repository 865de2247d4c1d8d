# Tools of the flow and the commands that run them, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# threads of one run, so that two runs side by side fit the machine
THREADS ?= 4

# synthesis of a level: the script reads its settings from SYNTH_* in the
# environment (see tools/synth.tcl)
RUN_SYNTH = $(SYNTH_EXE) tools/synth.tcl

# the stock flow with the router in place of OpenROAD
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

# The router's tree builder trades skew for slack unless it is bounded, so
# a level's CTS_MAX_SKEW (ps) becomes its -max_skew; a level's CTS_ARGS
# takes these options in.
CTS_TOOL_ARGS = $(if $(CTS_MAX_SKEW),-max_skew $(CTS_MAX_SKEW))

# a Tcl script in the router, with OpenROAD's command line
RUN_PNR = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# the static drop estimate of a top database, its inputs in the environment
# (see tools/ir_estimate.tcl)
RUN_IR_ESTIMATE = $(RUN_PNR) tools/ir_estimate.tcl

# simulation and equivalence
RUN_SIM = $(SIM_EXE) sim

# a unit testbench on the RTL: $(call UNIT_BENCH,TOP,FILE_LIST)
UNIT_BENCH = $(RUN_SIM) --seed 1 --top $(1) -f $(2)
RUN_EQUIV = $(EQUIV_EXE) --config

# the ECO stage's repair settings (tools/eco_settings.tcl)
ECO_TOOL_VARS = ECO_TOOL_SETTINGS=$(abspath tools/eco_settings.tcl)

# tool versions, for the run records
TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) --version; $(SIM_EXE) --version; $(EQUIV_EXE) --version

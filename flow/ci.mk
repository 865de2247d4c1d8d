# Checks of every landing (make ci) and the whole sign-off (make signoff)
#
# The benches and mutants run beside the flow; the tile is built through
# routing and its views feed the top, which is built as far as it goes.

CI_OUT := build/ci
SIGNOFF_JOBS ?= 4
EARLY_JOBS ?= 8
SIGNOFF_RUN_JOBS ?= 8
CHECKS_JOBS ?= 4

.PHONY: picture ci ci-model ci-bench-top ci-bench-tile ci-flow ci-tile ci-top ci-selftests signoff

ci:
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory -j3 ci-bench-top ci-bench-tile ci-flow
	$(MAKE) --no-print-directory ci-selftests
	@echo "CI PASS"

# reference model and the generated cases
ci-model:
	python3 model/tvp_model.py --selftest
	python3 tests/cases/generate.py --check

# testbench, coverage and mutants at both levels, on the RTL
ci-bench-top:
	signoff run signoff/tahoma_tvp.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_bench

ci-bench-tile:
	signoff run signoff/tvp_fill_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/tile_bench

ci-flow:
	$(MAKE) --no-print-directory ci-tile
	$(MAKE) --no-print-directory ci-top

# the tile at full size through detailed routing, its checks and its views
ci-tile:
	$(MAKE) --no-print-directory final views LEVEL=tvp_fill_tile
	python3 flow/scripts/flow_gate.py build/tvp_fill_tile/final/timing.txt tvp_fill_tile final
	$(MAKE) --no-print-directory check-floorplan LEVEL=tvp_fill_tile
	signoff run signoff/tvp_fill_tile.toml --early build/tvp_fill_tile/3_place.def -j $(EARLY_JOBS) --out $(CI_OUT)/tile_early
	$(MAKE) --no-print-directory equiv LEVEL=tvp_fill_tile

# the top through detailed routing; its placement is checked against the
# floorplan, its early sign-off runs on the placed design, and its routed
# netlist is proved equal to the RTL by way of synthesis
ci-top:
	$(MAKE) --no-print-directory route LEVEL=tahoma_tvp
	python3 flow/scripts/flow_gate.py build/tahoma_tvp/route/timing.txt tahoma_tvp route
	$(MAKE) --no-print-directory check-top-floorplan LEVEL=tahoma_tvp
	$(MAKE) --no-print-directory check-bump-sources LEVEL=tahoma_tvp
	signoff run signoff/tahoma_tvp.toml --early build/tahoma_tvp/3_place.def -j $(EARLY_JOBS) --out $(CI_OUT)/top_early
	$(MAKE) --no-print-directory equiv LEVEL=tahoma_tvp

# each own check fails on its bad input, and the full BIST reset sweeps pass.
# The flow gate's bad cases must end with exit 1, not with an unreadable 2.
FLOW_GATE_CASE := python3 flow/scripts/flow_gate.py
ci-selftests:
	$(MAKE) --no-print-directory test-checks
	$(MAKE) --no-print-directory test-top-checks LEVEL=tahoma_tvp
	$(MAKE) --no-print-directory checks-selftest
	$(MAKE) --no-print-directory checks-reset-sweep
	$(MAKE) --no-print-directory checks-reset-copies
	$(MAKE) --no-print-directory equiv-selftest
	$(MAKE) --no-print-directory equiv-selftest LEVEL=tahoma_tvp
	$(FLOW_GATE_CASE) tests/cases/flow_gate_negative_setup.txt tvp_fill_tile place /dev/null; test $$? -eq 1
	$(FLOW_GATE_CASE) tests/cases/flow_gate_open_net.txt tahoma_tvp route /dev/null; test $$? -eq 1
	$(FLOW_GATE_CASE) tests/cases/flow_gate_worse_setup.txt tahoma_tvp route tests/cases/flow_gate_pending.txt; test $$? -eq 1
	$(FLOW_GATE_CASE) tests/cases/flow_gate_worse_overflow.txt tahoma_tvp route tests/cases/flow_gate_pending.txt; test $$? -eq 1
	$(FLOW_GATE_CASE) tests/cases/flow_gate_listed.txt tahoma_tvp route tests/cases/flow_gate_pending.txt

# both levels from a clean build to GDS, the whole sign-off, the ECOs, the
# project's own checks and the equivalence of each level's last netlist.
# A level's first run judges its routed layout; where it finds setup, hold
# or limit misses the ECO repairs them on that layout and the level is
# judged again. The last run's verdict counts. Each run holds the committed
# views to the hand-off built from the layout that it judges.
# Every own check and both equivalence proofs run before a miss among them
# fails the target, so that one miss hides none of the others.
# The tree's state is saved before any step writes into it, and the manifest
# reads it from there. The --record runs rewrite runs/signoff.csv, which is
# committed, so a manifest that asked git at the end would call a clean
# checkout dirty.
SIGNOFF_SOURCE := build/signoff_source.json
SIGNOFF_VERDICT = python3 -c "import json, sys; v = json.load(open('build/signoff/$(1)/report.json'))['verdict']; \
    print('$(1):', v); sys.exit(v not in ('PASS', 'OPEN'))"

signoff:
	python3 flow/scripts/handoff_manifest.py --save-source $(SIGNOFF_SOURCE)
	$(MAKE) --no-print-directory final views LEVEL=tvp_fill_tile
	$(MAKE) --no-print-directory handoff-tvp_fill_tile
	signoff run signoff/tvp_fill_tile.toml -j $(SIGNOFF_RUN_JOBS) --record || true
	$(MAKE) --no-print-directory eco views LEVEL=tvp_fill_tile SIGNOFF_OUT=build/signoff/tvp_fill_tile
	$(MAKE) --no-print-directory handoff-tvp_fill_tile
	! grep -q '^miss ' build/tvp_fill_tile/eco/misses.txt || signoff run signoff/tvp_fill_tile.toml -j $(SIGNOFF_RUN_JOBS) --record || true
	$(call SIGNOFF_VERDICT,tvp_fill_tile)
	$(MAKE) --no-print-directory final LEVEL=tahoma_tvp
	$(MAKE) --no-print-directory handoff-tahoma_tvp
	signoff run signoff/tahoma_tvp.toml -j $(SIGNOFF_RUN_JOBS) --record || true
	$(MAKE) --no-print-directory eco LEVEL=tahoma_tvp SIGNOFF_OUT=build/signoff/tahoma_tvp
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(SIGNOFF_SOURCE) HANDOFF_RUN_WRITES=runs/signoff.csv
	! grep -q '^miss ' build/tahoma_tvp/eco/misses.txt || signoff run signoff/tahoma_tvp.toml -j $(SIGNOFF_RUN_JOBS) --record || true
	$(call SIGNOFF_VERDICT,tahoma_tvp)
	status=0; \
	$(MAKE) --no-print-directory -k -j$(CHECKS_JOBS) checks || status=1; \
	$(MAKE) --no-print-directory equiv LEVEL=tvp_fill_tile || status=1; \
	$(MAKE) --no-print-directory equiv LEVEL=tahoma_tvp || status=1; \
	exit $$status

# the README's layout picture, from the level's last DEF
picture:
	mkdir -p doc/images
	DEF=$(BUILD)/6_final.def PNG=doc/images/$(LEVEL).png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	    EXTRA_LEFS="$(if $(filter tahoma_tvp,$(LEVEL)),build/tvp_fill_tile/views/tvp_fill_tile.lef)" \
	    openroad -no_splash -exit flow/scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

# The design plan's transfer lengths and cut lines: measured on a placed or
# routed top (PLAN_LAYOUT) and estimated for the planned landscape boxes
PLAN_LAYOUT ?= build/tahoma_tvp/6_final.odb
PLAN_CUT ?= 32.9 61.1 179.5
plan-estimate:
	mkdir -p build/plan
	POSITIONS_ODB=$(PLAN_LAYOUT) POSITIONS_OUT=build/plan/positions.txt POSITIONS_CUT="$(PLAN_CUT)" \
	    $(RUN_PNR) flow/scripts/register_positions.tcl > build/plan/positions.log 2>&1 || { tail -20 build/plan/positions.log; exit 1; }
	grep '^register positions:' build/plan/positions.log
	python3 flow/scripts/plan_estimate.py build/plan/positions.txt

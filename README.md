# Tahoma-TVP

Tahoma-TVP is the temporal vector projection unit of a phone display
processor. It takes source-block motion vectors on a 160-bit AXI4-Stream,
projects them by the frame phase into a 256 x 16 block frame tile held in 32
register-file macros, fills the holes left to right and right to left,
smooths the field with a 3x3 edge-aware filter and sends one 28-bit vector
per block row on a 448-bit AXI4-Stream. It is built on ASAP7 for a
1.47 GHz core clock, with scan, memory BIST and an IEEE 1149.1 TAP, as a top
level (`tahoma_tvp`) with eight copies of one hardened fill tile
(`tvp_fill_tile`, two row lanes each).

![The routed fill tile](doc/images/tvp_fill_tile.png)

*The fill tile after routing (run tile-route-7), with its ports on the east edge facing the spine. `make picture LEVEL=tvp_fill_tile` draws it.*

![The routed top](doc/images/tahoma_tvp.png)

*The top after routing (run top-route-10): eight tiles beside the spine, whose wires cover the macros and the bank strips, and the band along the south edge with the stream registers and the output stage under their pins. `make picture LEVEL=tahoma_tvp` draws it.*

**Status: not signed off.** The fill tile is signed off: its whole run gave
SIGNOFF PASS with nothing pending (run tile-signoff-9). The top routes with
no router violation (run top-route-10, one global-route edge over its
adjusted capacity, listed), and the ECO stage repaired the one setup miss
that its whole sign-off run found (top-signoff-4, 0.1 ps at an input path).
The whole run on the ECO's layout (top-signoff-5) gives SIGNOFF OPEN: 28
checks pass, among them slack in every mode and corner (setup +5.7 ps, hold
+8.2 ps), clocks, sdc, crossings, electrical, routing, DRC, LVS,
equivalence, the RTL comparison, the gate-level bench, coverage and
mutants.
Sign-off's own static IR drop figure is the open item: 3.05% on VDD and
3.26% on VSS against 1.6% (top-signoff-5 and -7). It is listed in
`signoff/pending` as a fault of the command, because sign-off adds the
specification's 1.6 mW a macro to the fake macro view's own Liberty power
(about 7.95 mW) and has no key that replaces it. The project's check
`make checks-ir` takes its place. The router's static analysis of the
final layout at 1.6 mW a macro reads 1.88% on VDD and 1.92% on VSS
(top-ir-1), still over the top's 1.6%, so `make signoff` now fails there
and the miss is listed. That analysis read about a fifth above sign-off's
at the same power. With the tile's 0.34%, the two levels at 1.25 times
the power add up to 2.77% and 2.82% against the specification's 3%.
Every open item stands in
`signoff/pending` with its figure and run. The project's own checks on the
ECO's netlists pass the scan shift through all 105 chains, BIST through the
TAP, the four-state reset check, the hold-buffer share (4.54%) and the SLVT
share (16.2%).
The project's flat timing across both levels passes in all four modes at
both corners (worst setup +2.7 ps at the slow corner, worst hold +8.4 ps at
the fast corner), and its clock script finds core_clk's register clock pins
52.4 ps apart across the hierarchy at the slow corner (8.2 ps inside a
tile, limits 120 and 60 ps). `make signoff` was run from a clean checkout
(run make-signoff-1): it rebuilt both levels to GDS with the same final
layouts as the working build, and its runs gave SIGNOFF PASS for the tile
and SIGNOFF OPEN for the top, with ir the one open item, as above. The
equivalence checker proves both levels' routed netlists equal to the RTL,
the top's by way of its synthesized netlist (tools/README.rst), in CI and
in `make signoff`.

**RTL freeze** is declared at commit 917e98d (the last change under rtl/),
with coverage at 99.9% of lines and 99.4% of branches at the top and 100% in
the tile, held in CI. Later RTL changes need a reason from a report, a
review or a failing test. None has been needed since: the output stream's
paths, which missed by about 0.1 ns in the first full pass, meet setup after
placement once the band's regions let the ports' buffers and the output
muxes into the band and the die leaves the band 30.78 um (runs top-place-14
and top-route-4).

The top's outline is 240.57 x 385.02 um (92,624 um2), with tiles of
60.05 x 85.86 um (5,155.7 um2), a spine of 118.31 um, a band of 30.78 um and
channels of 2.08 to 2.27 um (floorplan of top-route-10). It is set at 56%
utilization rather than the 62% target: at 62% the band was 20.25 um tall,
and the output stream's skid storage and the projection could not both sit
at the spine's south end (run top-place-14). The placed top stands at 53.1% (top-route-10),
a miss listed in `signoff/pending`.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 0.680 ns | tile +15.1 ps setup, +8.8 ps hold (sign-off); top +5.7 ps setup, +8.2 ps hold (sign-off, every mode and corner, after the ECO) | tile-signoff-9, top-signoff-5 |
| fill and smoothing of a frame tile | at most 560 cycles | 544 | bench workload |
| clock skew in a tile | at most 60 ps | 29.3 ps (sign-off's figure), 9.2 ps at the registers (flow) | tile-signoff-8, tile-route-7 |
| clock skew across the hierarchy | at most 120 ps | core_clk 52.4 ps at the slow corner and 41.7 ps at the fast corner, by the project's clock script on both levels' netlists and parasitics | top-route-10 with its ECO (own check) |
| hold buffers | under 7% of cell area | tile 1.96%, top 4.54% (11,443 cells, mostly the kit's delay cells) | tile-route-7, top-route-10 with its ECO (own check on the final netlists) |
| SLVT share | at most 35% of cells | tile 7.9%, top 16.2% | tile-route-7, top-route-10 with its ECO (own check) |
| utilization | 70% tile, 62% top | tile 69% placed (71.9% after the tree and hold repair), top 53.1% placed (a listed miss, see the outline above) | tile-route-7, top-route-10 |
| channels between tiles | at most 12 um | 2.08 to 2.27 um | top-route-10 |
| outline | 1.6:1, pins on the south edge | 240.57 x 385.02 um (923 pins south, in the planned order), tile 60.05 x 85.86 um | top-route-10, tile-route-7 |
| static IR drop at the fill phase's power | 0.8% tile, 1.6% top, 3% for both at 1.25 times the power | tile 0.34% at 12.18 mW (sign-off); top 1.88% on VDD and 1.92% on VSS at 1.6 mW a macro (own check, a listed miss; sign-off reads 3.05% and 3.26% at about 9.7 mW a macro); both levels 2.77% and 2.82% | tile-signoff-10, top-ir-1, top-signoff-7 |
| scan chains | at most 600, within 2%, one length | tile 7 of 560 to 561, top 49 of 565 to 570 (spread 0.9%); shift simulation through all 105 chains of the top's final netlist passes (60,583 bits) | tile-route-7, top-route-10 with its ECO |
| BIST through the TAP on the final netlist | passes on 32 macros | passes (bench run tap on both levels' final netlists) | top-route-10 with its ECO (own check) |
| four-state reset | no control output unknown | passes on the RTL and on both levels' final netlists (5,883 samples) | top-route-10 with its ECO (own check) |
| cells | about 38,000 a tile, 28,000 at the top | tile 21,094, top 78,540 (synthesis) and 130,056 in the final netlist | tile-route-7, top-route-10 with its ECO |
Figures name the run that made them; runs/runs.csv has every run and
runs/*.rst the records of the runs that decided something. doc/plan.rst
explains why the cell counts are far from the estimates.

## Building and testing

The project needs the installed tools named in tools/README.rst (synthesis,
the router, the simulator and the equivalence checker), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys, OpenROAD and the
sign-off command `signoff`, which judges the design. Sign-off is only
`signoff run` giving SIGNOFF PASS at every level.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make synth floorplan place cts route final views LEVEL=tvp_fill_tile` | the tile, stage by stage, under build/tvp_fill_tile/ |
| `make synth floorplan place cts route final LEVEL=tahoma_tvp` | the top, stage by stage, under build/tahoma_tvp/ (the tile's views first) |
| `make eco LEVEL=tahoma_tvp SIGNOFF_OUT=build/signoff/tahoma_tvp` | repairs on the routed database the timing and limit misses of that sign-off run (top-signoff-4 to -5) |
| `make bump-sources LEVEL=tahoma_tvp` | prints sign-off's power sources from the top's floorplan; CI compares them with signoff/tahoma_tvp.toml |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the ECO where that run finds timing or limit misses and a second run, then the project's own checks and the equivalence of both levels' last netlists (about four hours, run make-signoff-1) |
| `make equiv LEVEL=tahoma_tvp` | the level's last netlist proved equal to its RTL by the equivalence checker |
| `make handoff` | both levels' hand-off from their final layouts under build/handoff/ (GDS, LEF, netlist, SPEF, each mode's SDC and timing models, pin order, scan chains, manifest); `HANDOFF_BUILD=dir` reads another build's layouts |
| `make handoff-views` | copies the small text views of the hand-off into views/, for committing with the layouts |
| `python3 model/tvp_model.py --selftest` | the reference model's hand-worked cases |
| `signoff run signoff/tahoma_tvp.toml --only lock,design,bench --out build/bench` | the testbench's eleven runs on the RTL |

Each stage is redone only when the content of its inputs changes. build/ is
a working folder and is never committed. The views that chip integration
reads (each level's LEF, its functional timing models at the slow and fast
corners, its pin order and its scan chain definitions, traced in the final
netlist) are committed in views/, and sign-off holds them equal to what
`make handoff` builds from the layouts. views/README.rst describes them. The
project's own checks on the final netlists run with `make checks` once both
levels' whole sign-off runs are in build/signoff/ and `make handoff` has
written the chain definitions (tests/README.rst tells how to point them at
another build).

## Documents

The documents in doc/ are reStructuredText:

- Tahoma-TVP design plan: the specification's sizes, budgets, floorplan and clocking
- Tahoma-TVP interface: ports, registers and arithmetic, enough to verify from
- Design review: the review cases and the tests that cover them
- Tahoma-TVP integration notes: outline, port budgets, clocks, resets, supply, the TAP's place in the chip's chain, the hand-off views and the open items
- Tahoma-TVP test modes: the TAP's instructions and test registers, scan shift and capture, and the BIST sequence, for the chip's test team

The testbench's runs, the project's own checks, the tile's floorplan, the
hand-off views and the tools each have a short README beside them (tb/,
tests/, flow/tvp_fill_tile/, views/ and tools/).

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

**Status: not signed off.** The fill tile is signed off: its whole run gave
SIGNOFF PASS with nothing pending (run tile-signoff-9). The top level is synthesized and placed with timing met at
the slow corner, but it is not routed: global routing still overflows in the
middle of the spine (run top-place-10). The top's open sign-off items and the
project's own checks that wait for its final netlist stand in
`signoff/pending`.

The RTL is not frozen yet, because the top's first full pass has not run.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 0.680 ns | tile +15.1 ps setup, +8.8 ps hold (sign-off); top placed +5.2 ps setup in every mode | tile-signoff-9, top-place-12 |
| fill and smoothing of a frame tile | at most 560 cycles | 544 | bench workload |
| clock skew in a tile | at most 60 ps | 29.3 ps (sign-off's figure), 9.2 ps at the registers (flow) | tile-signoff-8, tile-route-7 |
| clock skew across the hierarchy | at most 120 ps | not measured: the top has no clock tree yet | |
| hold buffers | under 7% of cell area | tile 2.0% | tile-signoff-8 |
| SLVT share | at most 35% of cells | tile 7.9% placed, top 15.8% placed | tile-signoff-8, top-place-10 |
| utilization | 70% tile, 62% top | tile 69% placed (71.9% after the tree and hold repair), top 59.4% placed | tile-route-7, top-place-12 |
| channels between tiles | at most 12 um | 2.16 um | top-place-12 |
| outline | 1.6:1, pins on the south edge | 234.04 x 374.49 um (923 pins south, in the planned order), tile 60.05 x 85.86 um | top-place-12, tile-route-7 |
| static IR drop at the fill phase's power | 0.8% tile, 1.6% top | tile 0.34% at 12.18 mW; top not run | tile-signoff-8, -9 |
| scan chains | at most 600, within 2%, one length | tile 7 of 560 to 561, top 49 of 565 to 566 | tile-route-7, top-place-12 |
| BIST through the TAP on the final netlist | passes on 32 macros | passes on the RTL; final netlist not built | bench tap |
| cells | about 38,000 a tile, 28,000 at the top | tile 21,094, top 78,580 (synthesis) | tile-route-7, top-place-10 |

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
| `make synth floorplan place LEVEL=tahoma_tvp` | the top, as far as it goes now |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `python3 model/tvp_model.py --selftest` | the reference model's hand-worked cases |
| `signoff run signoff/tahoma_tvp.toml --only lock,design,bench --out build/bench` | the testbench's eleven runs on the RTL |

Each stage is redone only when the content of its inputs changes. build/ is
a working folder and is never committed.

## Documents

The documents in doc/ are reStructuredText:

- Tahoma-TVP design plan: the specification's sizes, budgets, floorplan and clocking
- Tahoma-TVP interface: ports, registers and arithmetic, enough to verify from
- Design review: the review cases and the tests that cover them

The testbench's runs, the project's own checks, the tile's floorplan and the
tools each have a short README beside them (tb/, tests/, flow/tvp_fill_tile/
and tools/).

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

![The routed top](doc/images/tahoma_tvp.png)

*The top after routing (run top-route-16): eight tiles beside the spine, whose wires cover the macros and the bank strips, and the band along the south edge with the stream registers and the output stage under their pins. `make picture LEVEL=tahoma_tvp` draws it.*

## Status

**Not signed off.** The sign-off command `signoff` judges the design, and
only SIGNOFF PASS at every level is signed off. The figures below come from
commit 4196b0e, whose flow inputs later commits leave unchanged, and the
runs named beside them.

- The fill tile gives SIGNOFF PASS (tile-signoff-12, 30 checks pass, faults, mutants and the committed views among them).
- The top's whole run on top-route-11 (top-signoff-9) passes slack in
  every mode and corner (96 of 96), clocks, sdc, crossings, electrical,
  routing, DRC, LVS, equivalence, the gate-level bench and coverage. The run had not ended when this was
  written, with its last checks (mutants among them) still running; its
  check of the committed views failed on the views of the earlier layout,
  and its planted faults on entries that still read the stitch's chain
  lists. Both were mended, and the two checks run alone on the same layout
  (top-signoff-10) pass: rebuilt 5 of 5 and faults 6 of 6.
  Its open items are listed in `signoff/pending`:
  - Sign-off's static drop reads 2.48% on VDD and 2.54% on VSS against 1.6%. Sign-off adds the
    specification's 1.6 mW a macro to the fake macro view's own Liberty
    power (about 7.95 mW) and has no key that replaces it, so each macro
    counts about 9.7 mW. This is listed as a fault of the command. The
    project's `make checks-ir` stands in for it at 1.6 mW a macro.
  - The outline is 240.57 x 385.02 um (92,624 um2) against the
    specification's 87,650 um2 (62% utilization). Ten floorplans on that
    outline, with a shorter tile of 66.15 x 77.76 um that signs off on its
    own, were judged at global routing and none reached detailed routing
    (runs/top-floorplan-1.rst), so the layout of the 56% floorplan is
    carried forward. The placed top stands at 53.1%.
  - Thirteen global-route edges stand over their adjusted capacity, all
    with free tracks; the router finishes with no violation.
  - The project's drop estimate at 1.6 mW a macro reads 1.44% on VDD and
    1.62% on VSS (top-ir-2), 0.02 points over the top's 1.6% on VSS. With
    the tile's 0.34%, the two levels at 1.25 times the power give 2.23% and
    2.44% against the specification's 3%.
- The project's own checks on top-route-11's netlists pass the scan shift
  through all 105 chains, BIST through the TAP, the four-state reset check
  and the cell mix (top-checks-11). The flat timing and the clock script
  were last run on top-route-10 (top-checks-10) and not on this layout.
- RTL freeze is at commit 917e98d; no RTL has changed since.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 0.680 ns | tile +15.1 ps setup, +8.8 ps hold; top: slack passes in every mode and corner (96 of 96) | tile-signoff-12, top-signoff-9 |
| fill and smoothing of a frame tile | at most 560 cycles | 544 | bench workload |
| clock skew in a tile / across the hierarchy | 60 ps / 120 ps | 29.3 ps (sign-off); core_clk 52.4 ps slow, 41.7 ps fast (own clock script) | tile-signoff-8, top-checks-10 on top-route-10 |
| hold buffers | under 7% of cell area | tile 1.96%, top 3.62% (9,321 cells, 728 of 20,115 um2) | top-checks-11 on tile-route-7 and top-route-11 (own check) |
| SLVT share | at most 35% of cells | tile 7.9%, top 19.0% | top-checks-11 (own check) |
| utilization | 70% tile, 62% top | tile 69% placed, top 53.1% placed (a listed miss) | tile-route-7, top-route-11 |
| outline | 1.6:1 at the specification's 87,650 um2 | 240.57 x 385.02 um, 92,624 um2 (a listed miss), 923 pins on the south edge in the planned order | top-route-11, top-floorplan-1 |
| channels between tiles | at most 12 um | 2.08 to 2.27 um | top-route-11 |
| static IR drop at the fill phase's power | 0.8% tile, 1.6% top, 3% for both at 1.25 times | tile 0.34% (sign-off); top 1.44% on VDD and 1.62% on VSS at 1.6 mW a macro (own check); sign-off's own figure 2.48% on VDD and 2.54% on VSS at about 9.7 mW a macro (a tool row) | tile-signoff-12, top-ir-2, top-signoff-9 |
| scan chains | at most 600, within 2%, one length | tile 7 of 560 to 561, top 49 of 565 to 569 (spread 0.7%) | tile-route-7, top-route-11 |
| BIST through the TAP, four-state reset, scan shift | pass on the final netlists | pass: scan shift through all 105 chains (62,998 bits), BIST on 32 macros read through the TAP, no control output unknown (5,883 samples) | top-checks-11 on top-route-11 |
| cells | about 38,000 a tile, 28,000 at the top | tile 21,094 and top 78,540 in synthesis; top 130,395 in the final netlist | synthesis, top-checks-11 |

Figures name the run that made them; runs/runs.csv has every run and
runs/*.rst the records of the runs that decided something.

## Building and testing

The project needs the installed tools named in tools/README.rst (synthesis,
the router, the simulator and the equivalence checker),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator,
Yosys, OpenROAD and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make synth floorplan place cts route final views LEVEL=tvp_fill_tile` | the tile, stage by stage, under build/tvp_fill_tile/ |
| `make synth floorplan place cts route final LEVEL=tahoma_tvp` | the top, stage by stage (the tile's views first) |
| `make eco LEVEL=tahoma_tvp SIGNOFF_OUT=build/signoff/tahoma_tvp` | repairs on the routed database the timing and limit misses of that sign-off run |
| `make handoff` | each level's hand-off views from its final layout under build/handoff/ |
| `make handoff-views` | copies the small text views into views/, for committing with the layouts |
| `make checks` | the project's own checks on the final netlists (tests/README.rst) |
| `make equiv LEVEL=tahoma_tvp` | the level's last netlist proved equal to its RTL |
| `make signoff` | both levels from a clean checkout to GDS, the ECO, `signoff run` at each level, the own checks and the equivalence proofs |

Each stage is redone only when the content of its inputs changes. build/ is
a working folder and is never committed. The views that chip integration
reads are committed in views/ (views/README.rst).

## Documents

The documents in doc/ are reStructuredText:

- Tahoma-TVP design plan: the specification's sizes, budgets, floorplan, clocking and timing exceptions
- Tahoma-TVP interface: ports, registers and arithmetic, enough to verify from
- Design review: the review cases and the tests that cover them
- Tahoma-TVP integration notes: outline, port budgets, clocks, resets, supply, the TAP's place in the chip's chain, the hand-off views and the open items
- Tahoma-TVP test modes: the TAP's instructions and test registers, scan shift and capture, and the BIST sequence

The testbench, the own checks, the tile's flow, the views and the tools each
have a short README beside them (tb/, tests/, flow/tvp_fill_tile/, views/
and tools/).

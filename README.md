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
only SIGNOFF PASS at every level is signed off. Every figure below comes
from commit 52c8148 (release 1.0), built and judged by one `make signoff`
in a clean checkout with an empty build folder (run make-signoff-2), and
the runs named beside it. Later commits change records and documents,
and the testbench's full reset-sweep mode, which now also takes the BIST
request's core cycle 0 (top-sweep-3); the bench's sign-off runs print the
same lines as at 52c8148 (top-bench-3). doc/release_notes.rst gives the
release's contents and limits.

- The fill tile gives SIGNOFF PASS (tile-signoff-14, 29 checks), and
  SIGNOFF PASS against the release bars as well (tile-release-1, 30
  checks).
- The top gives SIGNOFF OPEN (top-signoff-11): 29 checks pass, slack in
  every mode and corner among them (96 of 96, setup +20.1 ps, hold
  +7.5 ps), and two are open, each listed in `signoff/pending`:
  - `ir`: sign-off's static drop reads 2.44% on VDD and 2.52% on VSS
    against 1.6%. Sign-off adds the specification's 1.6 mW a macro to the
    fake macro view's own Liberty power (about 7.95 mW) and has no key
    that replaces it, so each macro counts about 9.7 mW. This is listed as
    a fault of the command (a `tool:` row), and the project's
    `make checks-ir` stands in for it at 1.6 mW a macro: 1.44% on VDD and
    1.51% on VSS against 1.6% (top-checks-12).
  - `goals`: the outline is 240.57 x 385.02 um (92,624 um2) against the
    specification's 87,650 um2 at 62% utilization. Ten floorplans on that
    outline, with a shorter tile that signs off on its own, were judged
    at global routing and none reached detailed routing
    (runs/top-floorplan-1.rst), so the 56% floorplan is carried forward.
    The placed top stands at 53.1%.
- The flow's own open items at the top: 9 tracks of global-route overflow
  (the router finishes clean), and the global router's setup estimate of
  -11.8 ps on the band's output paths, which extraction puts at +18.6 ps
  or more (runs/top-route-16.rst).
- Since release 1.0, `core_rst_n` has a 272 ps budget against `core_clk`
  (design plan, Port budgets), and its paths to `s_axis_tready` and
  `m_axis_tvalid` miss it by 76.5 ps and 70.3 ps on a routed build of the
  release 1.0 flow (runs/top-reset-1.rst). Both stand in
  `signoff/pending`, and no sign-off run has judged them yet.
- The project's own checks on the final netlists of both levels
  (top-checks-12): all pass. Flat timing across the
  hierarchy in all four modes at both corners (worst setup +15.1 ps,
  hold +7.5 ps), skew and clock-tree slew, the hold-buffer and SLVT
  share, the scan shift through all 105 chains, the four-state reset
  check, BIST through the TAP and the drop estimate; both levels' last
  netlists are proved equal to their RTL.
- `signoff run --release` gives SIGNOFF PASS on the tile (tile-release-1)
  and SIGNOFF FAIL on the top (top-release-1), which fails on exactly the
  two open items above, with 30 checks passing.
- RTL freeze is at commit 917e98d; no RTL has changed since in the
  flow that this repository builds.

### Release 1.1, in progress

Release 1.1 turns the top to a landscape outline at the specification's
area (plan, Floorplan of release 1.1). Its flow is at commit 92193c0, and
the repository's flow still builds release 1.0 above.

![The landscape top](doc/images/tahoma_tvp_landscape.png)

*The landscape top after routing (run top-land-16): the eight tiles in one row along the north edge, and under them the spine's macros and bank columns and the band with the pins.*

- The tile for it (44.388 x 114.48 um, every port on the south edge)
  gives SIGNOFF PASS on its own, with a drop of 0.41% (tile-signoff-15).
- The top (372.82 x 233.01 um, 86,870 um2 against 87,650) routes clean,
  and its final stage reads setup -13.2 ps and hold +3.1 ps extracted
  (top-land-16), short on the fallback across the die and on four paths
  of the projection. Sign-off's timing checks on it (top-signoff-12) find
  one setup endpoint 3.8 ps short on the fallback, two shift-mode removal
  paths of `jtag_trst_n` 34.5 ps short, two pins 23 ps over the slew
  limit, four scan outputs without a port buffer and a shift-mode port
  skew of 0.259 ns against 0.25 ns. It has had no ECO
  and no whole sign-off run. Its grid reads
  0.89% on both nets after the clock tree at 1.6 mW a macro (top-grid-3).
- The scatter bus's last stage serves pairs of neighboring tiles in that
  flow (an RTL change with the reason in top-land-4); the top's design and
  bench checks pass on it.

Work since release 1.0 that this repository's flow uses: the hand-off
manifest judges the checkout as it was before `make signoff` began, so a
clean checkout gives "tree clean" (handoff-3), and `make checks` times the
skew between the three clock ports that the scan chains tolerate in shift
mode (1.998 ns, against the 1.0 ns that the test-mode note asks of the
chip, top-shift-skew-1).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 0.680 ns | tile +15.1 ps setup, +8.8 ps hold; top +20.1 ps setup, +7.5 ps hold, in every mode and corner (96 of 96) | tile-signoff-14, top-signoff-11 |
| flat timing across the hierarchy | no negative slack in any mode or corner | setup +15.1 ps (slow), hold +7.5 ps (fast); in shift +774.1 ps and +8.8 ps | top-checks-12 (own check) |
| fill and smoothing of a frame tile | at most 560 cycles | 543 to 544; `FILL_OUTPUT_CYCLES` is 543, and the figure adds the issue cycles of multi-record beats still queued when beat 1023 is accepted, which one of the four tiles has (interface, Frame-tile sequence and timing) | bench workload |
| clock skew in a tile / across the hierarchy | 60 ps / 120 ps | tile 29.3 ps (sign-off); flat core_clk 44.8 ps slow, 28.0 ps fast; in each tile 8.2 ps (own clock script) | tile-signoff-14, top-checks-12 (own check) |
| hold buffers | under 7% of cell area | tile 1.96%, top 3.67% (9,361 cells, 730.8 of 19,895.4 um2) | top-checks-12 (own check) |
| SLVT share | at most 35% of cells | tile 7.9%, top 17.8% | top-checks-12 (own check) |
| utilization | 70% tile, 62% top | tile 69% placed, top 53.1% placed (a listed miss) | tile-route-7, top-route-16 |
| outline | 1.6:1 at the specification's 87,650 um2 | 240.57 x 385.02 um, 92,624 um2 (a listed miss), 923 pins on the south edge in the planned order | top-signoff-11, top-floorplan-1 |
| channels between tiles | at most 12 um | 2.08 to 2.27 um | top-route-16 |
| static IR drop at the fill phase's power | 0.8% tile, 1.6% top, 3% for both at 1.25 times | tile 0.34% (sign-off); top 1.44% on VDD and 1.51% on VSS at 1.6 mW a macro (own check), both levels at 1.25 times 2.23% and 2.30%; sign-off's own top figure 2.44% on VDD and 2.52% on VSS at about 9.7 mW a macro (a tool row) | tile-signoff-14, top-checks-12, top-signoff-11 |
| scan chains | at most 600, within 2%, one length | tile 7 of 560 to 561, top 49 of 565 to 569 (spread 0.7%) | top-route-16 |
| BIST through the TAP, four-state reset, scan shift | pass on the final netlists | pass: scan shift through all 105 chains (62,998 bits, no mismatch), BIST on 32 macros read through the TAP, no control output unknown (5,883 samples) | top-checks-12 |
| cells | about 330,000 as placed (38,000 a tile, 28,000 at the top) | 315,023 as placed: the top's 130,079 and eight tiles of 23,118 in the final layouts; in synthesis tile 21,094 and top 78,540 | top-signoff-11, tile-signoff-14 |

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
| `make checks-reset-sweep` | the testbench's BIST reset sweeps in every core cycle of their transfers (about 5 minutes, part of `make ci`) |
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
- Tahoma-TVP 1.0 release notes: what the release holds, its sign-off verdicts, open items and known limits

The testbench, the own checks, the tile's flow, the views and the tools each
have a short README beside them (tb/, tests/, flow/tvp_fill_tile/, views/
and tools/).

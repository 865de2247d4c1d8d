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

*The top after routing and its ECO (runs top-route-31 and top-eco-31): eight tiles beside the spine, whose wires cover the macros and the bank strips, and the band along the south edge with the stream registers and the output stage under their pins. `make picture LEVEL=tahoma_tvp` draws it.*

## Status

**Not signed off.** The sign-off command `signoff` judges the design, and
only SIGNOFF PASS at every level is signed off. The top's RTL at 9c4e562
and flow at 1e7c063 were laid out from synthesis as run top-route-31
(239.760 x 383.670 um) and repaired by the ECO stage (top-eco-31). Its
whole sign-off run (top-signoff-26) ended SIGNOFF FAIL with 26 checks
passed. Slack fails on setup inside the top, which this layout misses
(listed since), besides the listed port paths. Crossings failed because
the configuration lacked an entry for the TAP's new asynchronous clear,
and mutants failed at 25 of 30 because the analysis of bank 7's mutant on
the macro's idle pins ended without an answer. A run of both checks alone
(top-signoff-27) failed again: crossings, because a reset entry takes
each named register as a synchronizer stage, and mutants, at 25 of 30 with
five times the tools' time. The crossing is now listed as `other` with its
reason, which no run has judged yet. The mutation bar is met only where
that analysis ends (26 of 30 in top-mutants-5), and is a listed miss.
`ir` and the die-area goal are open on their rows.
The views in views/ come from this layout. runs/runs.csv has every run.

Since release 1.0 (52c8148, doc/release_notes.rst) the top's RTL has
changed where its behaviour broke the interface specification:

- an output stall costs exactly its length; the stall counts the results
  still open in the round trip, so the skid keeps 13 entries;
- a BIST request lets a tile whose output is under way finish whole, with
  `m_axis_tlast`, and abandons at once a tile that has not finished its
  left-to-right pass; the input stays in reset from the request's take,
  so no beat enters while the run waits for the output;
- a BIST request that waits through a core reset runs once after it,
  also with TCK stopped through the reset;
- each `COMMIT` carries the registers as they were at its own write;
- a `COMMIT` taken with beat 0 applies to every record of that tile;
- each domain acts on another domain's reset only through a copy on its
  own clock;
- `core_rst_n` is asserted in step with `core_clk` and has a 272 ps budget
  against it, and CI fails on an open net or on a listed flow row that
  reads worse than its figure.

The top has 58 scan chains of its own (114 in all).

- The fill tile gives SIGNOFF PASS on the present RTL (tile-signoff-19,
  29 checks: setup +15.1 ps, hold +8.8 ps, skew 29.3 ps, drop 0.34%,
  mutants 29 of 30), on the layout of release 1.0 rebuilt from its
  unchanged RTL; its run uses the top's bench on the top's RTL.
- top-route-31 routes with no router violation and no open net, 2 tracks
  over at global routing. After its ECO, sign-off's routing, DRC, LVS,
  parasitics, electrical (25 of 25), clocks, bench (16 of 16), gatesim,
  equivalence, coverage, faults (6 of 6) and levels pass (top-signoff-26).
  Hold is +5.0 ps at the fast corner. The project's netlist check proves
  the top EQUIVALENT to the RTL (make equiv).
- Setup inside the top misses on this layout, where top-route-29 met it
  after its ECO: the projection's first stage (from the input stream's beat
  registers into the products) by 42.8 ps at the slow corner (561 endpoints, top-signoff-26), and the skid's reads into
  the output words by less. The product registers stand 240 to 320 um
  north of the beat registers in the band, and sizing and buffering in the
  ECO reached their limit (runs/top-route-31.rst). Listed in
  `signoff/pending`, not closed.
- The core reset's port paths stay a listed miss: -55.3 ps at the slow corner, -19.9 ps typical and -0.2 ps fast (top-signoff-26) on
  `core_rst_n` to `s_axis_tready` (with `m_axis_tvalid`), which the reset's
  272 ps budget and the streams' output budgets leave 82 ps and 116 ps
  from pin to pin.
- The project's flat timing across the hierarchy (top-checks-16) finds the
  same misses: -55.30 ps on the port path and -42.81 ps on the projection
  at the slow corner, and -0.18 ps on the port path at the fast corner.
- Sign-off's size check passes at 78,897 cells (buffers and ties aside) against 84,000 (top-signoff-26).
- The outline is 91,988 um2 against the specification's 87,650 um2 (a
  listed miss, release 1.0 stood at 92,624 um2), sized at 57% from the
  netlist, and the placed top stands at 54.4%.
- `ir` stays a `tool:` row: sign-off counts each macro at its Liberty power
  plus 1.6 mW where the specification counts 1.6 mW (2.44% and 2.58% in
  top-signoff-26); `make checks-ir` stands in at 1.6 mW a macro
  (1.47% on VDD and 1.17% on VSS, top-checks-16).
- Open layout weakness: while shifting, `scan_out[32]`, whose last lockup
  latch is on `jtag_tck`, kept its setup at the tester's strobe on
  top-route-29 only while `jtag_tck` ran at most 0.931 ns behind
  `core_clk`, against the 1.0 ns that the chip keeps (top-checks-15). The
  shift-skew check has not been run on top-route-31 (doc/test_mode.rst,
  Shift timing).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV | 0.680 ns | tile +15.1 ps setup, +8.8 ps hold; top -42.8 ps setup on the projection's first stage and the skid's reads (561 endpoints, listed), -55.3 ps on the core reset's port path (listed), hold +5.0 ps | tile-signoff-19, top-signoff-26 |
| flat timing across the hierarchy | no negative slack in any mode or corner | func, capture and bist: setup -55.30 ps slow and -0.18 ps fast on the core reset's port path (listed), -42.81 ps slow on the projection (listed); hold +21.09 ps slow and +4.34 ps fast; shift: setup +722.74 ps and +882.99 ps, hold +22.34 ps and +3.61 ps | top-checks-16 (own check) |
| fill and smoothing of a frame tile | at most 560 cycles | 543 to 544; `FILL_OUTPUT_CYCLES` is 543, and the figure adds the issue cycles of multi-record beats still queued when beat 1023 is accepted, which one of the four tiles has (interface, Frame-tile sequence and timing) | bench workload |
| output stall | costs its own length | L cycles for L = 1 to 40 at beats 10, 100 and 200, no gap after it; one cycle in 16 low gives 273 cycles (13-entry skid) | bench backpressure |
| clock skew in a tile / across the hierarchy | 60 ps / 120 ps | tile 29.3 ps (sign-off); the own clock script on top-route-31 passes in func, capture and shift at both corners and in bist at the slow corner (the run was stopped before bist at the fast corner), with core_clk 8.20 ps inside each tile at the slow corner (5.76 ps fast); 38.43 ps across the hierarchy on top-route-29 | tile-signoff-19, top-checks-16, top-checks-15 |
| hold buffers | under 7% of cell area | tile 1.96%, top 4.52% (11,418 cells, 908.4 um2) | top-checks-16 (own check) |
| SLVT share | at most 35% of cells | tile 7.9%, top 17.0% | top-checks-16 (own check) |
| utilization | 70% tile, 62% top | tile 69% placed, top 54.4% placed (a listed miss) | tile-route-7, top-route-31 |
| outline | 1.6:1 at the specification's 87,650 um2 | 239.760 x 383.670 um, 91,988 um2 (a listed miss), 941 pins on the south edge in the planned order | top-route-31 |
| channels between tiles | at most 12 um | 2.16 um | top-route-26 |
| static IR drop at the fill phase's power | 0.8% tile, 1.6% top, 3% for both at 1.25 times | tile 0.34% (sign-off); sign-off's own top figure 2.44% on VDD and 2.58% on VSS at about 9.7 mW a macro (a tool row); the own estimate at 1.6 mW a macro: top 1.47% on VDD and 1.17% on VSS, both levels at 1.25 times 2.26% and 1.88% | tile-signoff-19, top-signoff-26, top-checks-16 |
| scan chains | at most 600, within 2%, one length | tile 7 of 560 to 561, top 58 of 480 to 484 (spread 0.8%) | top-route-31 |
| clock ports' skew while shifting | the chain crossings tolerate more than the 1.0 ns that the chip keeps | not run on top-route-31; on top-route-29, 1.907 ns between registers and the scan outputs to 0.931 ns (printed, not judged) | top-checks-15 (own check) |
| BIST through the TAP, four-state reset, scan shift | pass on the final netlists | pass: scan shift through all 114 chains (71,469 bits, no mismatch), BIST on 32 macros read through the TAP, no control output unknown (5,883 samples) | top-checks-16 |
| cells | about 330,000 as placed (38,000 a tile, 28,000 at the top) | in synthesis tile 21,094 and top 79,179 (78,897 buffers and ties aside in sign-off's count, within its 84,000); as placed 318,443 (top 133,499 after its ECO, eight tiles of 23,118) | tile-signoff-17, top-route-31, top-signoff-26, top-checks-16 |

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

The ECO stage adds port buffers where a port meets logic and repairs
timing on sign-off's parasitics. Release 1.0's ECO ran the stage as it
stands at 52c8148, which also ran a design repair; that repair no longer
runs, since on the mended top it cost the skid's reads 146 ps
(runs/top-eco-28.rst).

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

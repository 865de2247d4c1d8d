make-signoff-1: both levels from a clean checkout
=================================================

``make signoff SIGNOFF_RUN_JOBS=11`` in a fresh checkout of commit 1c497bb,
with an empty build folder. It rebuilt the tile and the top from the RTL
to GDS, ran the tile's whole sign-off, the tile's ECO stage (which found
nothing to repair), the top's first whole sign-off, the top's ECO and the
top's second whole sign-off. The runs are tile-signoff-10, top-signoff-6
and top-signoff-7 in runs.csv.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile, synthesis to final and views
     - 3 min
     - final DEF the same as the working build's, which tile-signoff-9 signed off
   * - tile-signoff-10
     - 17 min
     - SIGNOFF PASS, 26 passed, every figure in runs/signoff.csv the same as tile-signoff-9
   * - top, synthesis to final
     - 13 min
     - synthesized netlist the same as the working build's
   * - top-signoff-6
     - 100 min
     - SIGNOFF FAIL: slack 93 of 96, one input path 0.1 ps short in func, capture and bist (s_axis_tvalid to ``u_stream_in.skid_data[6]``), ir open; as top-signoff-4
   * - top ECO
     - 3 min
     - final DEF the same as the working build's after its ECO, comment lines aside
   * - top-signoff-7
     - 100 min
     - SIGNOFF OPEN, 28 passed, ir open; every figure in runs/signoff.csv the same as top-signoff-5

Verdict lines of top-signoff-7 as printed::

    PASS  bench        16 of 16 items passed, 152 s
    PASS  crossings    17 of 17 items passed, 1189 s
    PASS  equiv        6 of 6 items passed, 2534 s
    PASS  lvs          7 of 7 items passed, 2792 s
    OPEN  ir           0 of 2 items passed, 3117 s
    PASS  rtl          6 of 6 items passed, 3514 s
    PASS  slack        96 of 96 items passed, 4316 s
    PASS  drc          3 of 3 items passed, 5046 s
    PASS  mutants      2 of 2 items passed, 5208 s
    PASS  sdc          40 of 40 items passed, 6008 s
    SIGNOFF OPEN tahoma_tvp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

    drop/VDD 3.0457 % (at most 1.6), 21.3 mV at g_bank[12].u_bank.u_ram.u_macro
    drop/VSS 3.2646 % (at most 1.6), 22.9 mV at g_bank[22].u_bank.u_ram.u_macro

The last step of ``make signoff``, the project's own checks, first ran one
session at a time, and its first flat timing session alone took ten
minutes. It was stopped there, ``make signoff`` now runs the checks four at
a time (CHECKS_JOBS), and the checks and both levels' equivalence were run
in the same checkout, moved to commit b36c528, whose flow inputs are the
same as 1c497bb's, so no stage was redone:

::

    make -j4 checks      every check passed, with the same figures as top-checks-10
    flat timing          all four modes at both corners, worst setup +2.70 ps (slow), worst hold +8.43 ps (shift, fast)
    clock                core_clk 52.38 ps across the hierarchy (slow), 8.20 ps inside a tile
    cell mix             top hold buffers 4.54%, SLVT 16.22%; tile 1.96% and 7.91%
    scan shift           105 chains at the top, 60,583 bits, 0 mismatches; 7 in the tile
    four-state, BIST     5,883 samples with nothing unknown; the tap run on both netlists passes
    equiv, tile          the routed netlist against the RTL: EQUIVALENT
    equiv, top           synthesis against the RTL, then the routed netlist against synthesis
                         register by register: EQUIVALENT, in 11 s and 4 s

The checks took about 50 minutes at four at a time, beside a CI run. Every
step of ``make signoff`` ran, but the figures of top-signoff-6 beyond its
miss list were not kept, because top-signoff-7 empties the same folder.
The checks' selftests are not part of ``make signoff`` and were not run
here (CI runs them).

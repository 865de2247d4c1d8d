make-signoff-2: release 1.0 from a clean checkout
=================================================

``make signoff SIGNOFF_RUN_JOBS=12 CHECKS_JOBS=4`` in a fresh checkout of
commit 52c8148 with an empty build folder, on a machine that had been
replaced the same day, so nothing was built before. It rebuilt both levels
from the RTL to GDS, ran each level's whole sign-off, each level's ECO
stage (which found nothing to repair at either level, so neither level was
judged twice), ``make handoff`` for both levels, the project's own checks
and both equivalence proofs. A local CI run (ci-1) ran beside it for its
first 42 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile, synthesis to final and views
     - 2 min
     - final DEF the same as the working build's (tile-route-7)
   * - tile-signoff-14
     - 17 min
     - SIGNOFF PASS, 29 passed, every figure as tile-signoff-13
   * - top, synthesis to final
     - 8 min
     - final DEF the same as top-route-16's; setup +18.6 ps and hold
       +8.2 ps in the flow's report, 9 tracks of global-route overflow,
       no router violation
   * - top-signoff-11
     - 78 min
     - SIGNOFF OPEN, 29 passed; open: ``ir`` (the tool row) and ``goals``
       (die area)
   * - ECO at both levels
     - under a minute
     - no setup, hold or limit miss in either report
   * - ``make handoff``
     - included above
     - 38 files, 816.7 MB, manifest at commit 52c8148; the manifest marks
       the tree dirty (one file), because the sign-off runs' ``--record``
       had written their figures into runs/signoff.csv
   * - own checks (top-checks-12) and equivalence
     - 44 min
     - every own check passes (see top-checks-12 in runs.csv): flat timing in
       all four modes at both corners (setup +15.1 ps, hold +7.5 ps), clock
       skew and slew, cell mix (hold 3.67%, SLVT 17.8%), scan shift through
       105 chains, the four-state reset check, BIST through the TAP, and the
       drop at 1.6 mW a macro (1.44% and 1.51%); both levels' netlists
       EQUIVALENT to their RTL; ``make signoff`` exits 0 after 154.5 min

Verdict lines of top-signoff-11 as printed::

    PASS  crossings    17 of 17 items passed, 1033 s
    PASS  gatesim      22 of 22 items passed, 1830 s
    PASS  equiv        6 of 6 items passed, 2114 s
    PASS  lvs          7 of 7 items passed, 2299 s
    OPEN  ir           0 of 2 items passed, 2773 s
            fail drop/VDD: 2.4366 % (at most 1.6), 17.1 mV at g_bank[16].u_bank.u_ram.u_macro (161.32, 324.24)
            fail drop/VSS: 2.5177 % (at most 1.6), 17.6 mV at g_bank[26].u_bank.u_ram.u_macro (161.32, 181.92)
    PASS  slack        96 of 96 items passed, 3217 s
    PASS  drc          3 of 3 items passed, 3658 s
    PASS  mutants      2 of 2 items passed, 3785 s
    PASS  sdc          40 of 40 items passed, 4557 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 92624 (at most 87650)
    PASS  faults       6 of 6 items passed, 128 s
    SIGNOFF OPEN tahoma_tvp (not signed off): 29 passed; open: ir, goals; not applicable: frozen, antenna, record

Top figures: setup +20.1 ps (func, capture and bist at the slow corner),
hold +7.5 ps (fast corner), shift setup +774.8 ps; mean clock arrival at
the registers 375.6 ps and 228.3 ps for ``core_clk``, 206.7 ps and
119.7 ps for ``fabric_clk``, 185.1 ps and 114.4 ps for ``tck``, 372.8 ps
and 226.5 ps for ``shift_clk`` (slow and fast corner); power 496.2 mW over
the fill phase, 310.0 mW of it in the 32 macros at about 9.7 mW each and
97.5 mW in the eight tiles; 130,079 placed cells with 19,895 um2; the
mutation check 90.0% (control 80.0%).

tile-signoff-7: whole sign-off run on the tall tile
===================================================

The whole run took the first layout of tile-route-7, with the grid's strap
pairs still counted from the core's corner, with ``-j 8`` in 21 minutes.
Every layout, timing, deck and function check passed. It failed on two
checks, and neither is a miss of the layout::

    PASS  slack        60 of 60 items passed, 678 s
    PASS  clocks       20 of 20 items passed, 1280 s
    FAIL  gatesim      10 of 11 items passed, 970 s
            fail pending/final/test=*: nothing fails under the pending row tvp_fill_tile:gatesim:final/test=*: remove the row
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 1182 s
    PASS  ir           2 of 2 items passed, 1204 s
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_fill_cycles, bench_fill_end_ns, bench_fill_start_ns, bench_project_cycles, synth_cells
    SIGNOFF FAIL tvp_fill_tile (not signed off): 25 passed; failed: gatesim, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Gate simulation now passes all five tests on the synthesized and the final
netlist, from three random starts and from all ones, since the output
stream's assertions wait for the raw reset. Its row in ``signoff/pending``
was removed, and no other row is needed. The record lacked figures that the
sign-off now measures (the bench's fill window and the synthesized cells).

Slack and electrical passed, so ``flow/scripts/signoff_misses.py`` finds no
miss for ``make eco`` to repair, and the ECO was not run. The drop passed
too, but it rose from 0.36% on the square tile to 0.54%, at the cells
beyond the last M5 strap pair on the pin edge. The grid script now centres
the pairs on the core (tile-route-7), and the rebuilt layout went through
every check that reads the layout or its netlist, with ``--record``
(tile-signoff-8)::

    PASS  slack        60 of 60 items passed, 397 s
    PASS  gatesim      10 of 10 items passed, 952 s
    PASS  drc          3 of 3 items passed, 988 s
    PASS  ir           2 of 2 items passed, 1063 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL tvp_fill_tile (not signed off): 24 passed; not applicable: record; not run: coverage, mutants, frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff-7 (grid from the corner)
     - tile-signoff-8 (grid centred)
   * - setup slack
     - +15.4 ps
     - +15.1 ps
   * - hold slack
     - +9.2 ps
     - +8.8 ps
   * - clock skew
     - 33.9 ps
     - 29.3 ps
   * - port skew (the lockup latches), against 34 ps
     - 29.8 ps
     - 23.6 ps
   * - clock-pin slew at typical, against 60 ps
     - 24.4 ps
     - 24.4 ps
   * - power on the fill window
     - 12.17 mW
     - 12.18 mW
   * - drop, against 0.8%
     - 0.54%
     - 0.34%
   * - utilization (cells and taps over the core)
     - 71.7%
     - 71.9%
   * - placed cells, cell area
     - 22,925, 3,449 um2
     - 23,118, 3,457 um2
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

The subset left out coverage and mutants, which read only the RTL and the
bench. In the whole run the bench covered 100% of lines and branches and
caught 93% of the mutants (90% in control logic). The top's own scan chain
count in ``tvp_pkg`` changed between the two runs. The tile's synthesis
gave the same cells and area, and the bench passed again in the subset, but
coverage and mutants were not run after that change.

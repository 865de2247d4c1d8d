tile-signoff-9: whole sign-off run of the fill tile
===================================================

The whole run on the layout of tile-route-7 (grid pairs centred), after the
output stream's assertions were made to wait for the raw reset (commit
911b7cc) and the gatesim row left the pending list. Every check that
applies passed, with nothing pending::

    PASS  slack        60 of 60 items passed, 804 s
    PASS  gatesim      10 of 10 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 1447 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tvp_fill_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff-7
     - tile-signoff-9
   * - verdict
     - FAIL (gatesim row, record)
     - PASS
   * - setup slack, slow
     - +15.4 ps
     - +15.1 ps
   * - hold slack, fast
     - +9.2 ps
     - +8.8 ps
   * - power (fill phase)
     - 12.17 mW
     - 12.18 mW
   * - cell area
     - 3,448.6 um2
     - 3,457.3 um2

The run took about 25 minutes with six cores while other work shared the
machine. Not applicable: the tile has no macro, ASAP7 has no antenna rules,
and no fault, goal or frozen start is configured for the tile. The
project's own checks (flat timing, skew across the hierarchy) need the top
and were not part of this run.

The project's scan shift simulation on the same final netlist (the one that
sign-off wrote) passed through all seven chains::

    FIGURE scan_chains 7
    FIGURE scan_longest_chain 561
    FIGURE scan_mismatches 0
    CHECK scan_shift tvp_fill_tile PASS

The four-state reset simulation of the top's RTL, with TCK idle during and
after TRST, found no unknown control output and test mode at 0 in every
sample (5,883 samples), now that the TDO register resets from TRST.

tile-signoff-2: the tile's first whole sign-off run
===================================================

The whole run took tile-route-4 with ``-j 8`` in 21 minutes. It failed on
six checks, of which three share one cause in the flow and two lie in the
bench, and the rest passed::

    FAIL  parasitics   0 of 3 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       20 of 20 items passed
    FAIL  gatesim      1 of 2 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL tvp_fill_tile (not signed off): 21 passed; failed: mutants, gatesim, power, ir, parasitics, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow, final
     - sign-off
   * - setup slack
     - +11.8 ps
     - +18.7 ps
   * - hold slack
     - +9.9 ps
     - +9.7 ps
   * - clock latency (mean, slow)
     - 184 ps
     - 185 ps
   * - skew
     - 7.4 ps at the flops
     - 31.6 ps (its clock_skew figure)
   * - port skew (slow, the lockup latches)
     - 27 ps
     - 27.6 ps, against 34
   * - clock-pin slew at typical
     -
     - 24.3 ps, against 60
   * - cell area
     - 3,478 um2
     - 3,478 um2
   * - router violations, DRC, LVS
     - 0
     - 0, clean, clean

Causes:

- parasitics, power, ir: the eight port buffers behind the lockup latches
  had brackets in their names, and their 16 nets lost their parasitics
  between extraction and timing. Renamed in tile-route-5.
- gatesim: the top's ``tiles_agree`` assertion in the output stream fired
  at the first edges from a random start, before the reset had reached the
  tiles. The synthesized netlist fails the same way on other seeds (4, 6, 7,
  8 and 9 of the final and the synthesized netlist alike), so the layout is
  not at fault.
- mutants: the bench caught 24 of 30 mutants over all modules (80%, against
  85). Among the six survivors are an inverted test enable of a lane's
  clock gate, a lost reset of ``centre_valid`` and two inverted window bits.
- record: ``runs/signoff.csv`` had no row for the tile yet.

After the bench grew from the workload run to five runs, the mutants check
passed alone (tile-signoff-4, 2 of 2 items), and gate simulation passed all
ten runs on tile-route-5 (tile-signoff-3). The assertion still fires from
other random starts (seeds 4, 7, 8 and 9 of the new bench), since it is
judged before the reset has reached the tiles; that lies in the output
stream's RTL, not in the layout. tile-signoff-3 wrote the record. No
miss of this run is left for ``signoff/pending``.

Slack and electrical passed, so ``make eco`` found nothing to repair and
left the layout as it was. We tried ``flow/scripts/eco.tcl`` on a copy of
tile-route-5 with sign-off's parasitics (tile-signoff-3) and a 14 ps hold
margin to give it work: it added 478 hold buffers, routed 1,993 nets again
with no violation left, and took hold from +9.8 to +15.7 ps in 27 s.

tile-route-1: first clock tree and route of the fill tile
=========================================================

This run took the tile from placement to the final database for the first
time, on the stall RTL as it stood just before its commit (21,587 cells,
three clock gates). The aim was to see whether the tree, the repair after
it and routing on M2 to M6 close with stock effort before tuning anything.

We estimated clock wires on M5, moved each clock gate to the middle of its
loads, built the tree of LVT BUFx12f, BUFx8 and BUFx4f under a 40 ps skew
bound, read the constraints again on the built tree and repaired with a
10 ps hold margin. Global routing was judged first and showed no overflow,
so detailed routing went ahead.

::

    clock core_clk slow: register latency 189.7 to 196.3 ps, skew 6.6 ps
    clock pins slow: largest slew 37.6 ps
    [INFO RSZ-0032] Inserted 528 hold buffers.
    Total           624933        153584           24.58%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - skew (slow)
     - hold buffers
   * - placement
     - -7.4 ps
     - -10.7 ps
     - ideal
     - 0
   * - clock tree
     - +12.0 ps
     - +10.1 ps
     - 6.6 ps
     - 500
   * - final, extracted
     - +10.8 ps
     - +9.6 ps
     - 9.4 ps
     - 605 (1.5% of the cell area)

The flow's own timing met, with no router violation. Nothing of sign-off
was run on this layout, and the RTL changed under it, so it decided only
that the settings were worth carrying to the committed RTL.

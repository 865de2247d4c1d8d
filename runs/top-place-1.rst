top-place-1 and top-place-2: the top through the Makefile, and where it overflows
=================================================================================

These were the first runs of the top through the project's Makefile, from
synthesis with the tile as a black box to a repaired placement, on a
stand-in LEF of the reshaped tile (60.48 x 86.4 um, pins in their old order
spread along the longer edge). top-place-1 ran on the RTL before the reset
tree and output stage were reworked, with 14.04 um bank strips; top-place-2
took the reworked RTL and widened the strips to 20.52 um. We judged both by
a global route of the detailed placement, on M2 to M7 with adjustments of
0.40 on M2, 0.25 on M3 and M4, 0.15 on M5 and 0.10 on M6 and M7.

::

    scan stitch: 27692 flops in 48 chains of 576 to 577, 15 lockup latches inside chains
    M6              721578        704772           97.67%            11 /  0 / 212224
    Total          6279661       4062918           64.70%            41 / 52 / 688394

The overflow sat over the far macro column of every tile but the lowest, on
M6, the only horizontal layer over a macro. Its nets ran from the bank
registers in the strip to gates 5 to 10 um east of the far column: only the
registers were held in the strips, and the banks' gates followed them into
the middle of the spine, so every bank signal crossed both macro columns.
Widening the strips (top-place-2) moved the registers but not the gates, and
the overflow stayed where it was.

Timing was close. Apart from scan paths that changed clock domain, which the
constraints did not yet bound, the functional mode was 21 ps short on a
bank's write mask into its macro (top-place-1) and met everywhere on the
reworked RTL (top-place-2).

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - func setup WNS, slow
     - -21.2 ps (bank write mask)
     - +17.3 ps
   * - shift setup WNS, slow
     - +1028 ps
     - +455 ps
   * - global route overflow (adjusted)
     - 601,816
     - 549,068
   * - global route overflow (0.25 everywhere)
     - 688,394
     - not run
   * - own cell area
     - 19,148 um2
     - 19,564 um2

The tile's pin layers, its real LEF and the clock tree were not part of
these runs.

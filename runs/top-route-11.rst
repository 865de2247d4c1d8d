top-route-11: top-route-10's floorplan with the denser grid of top-grid-1
=========================================================================

With the outline's floorplans out of reach (top-floorplan-1), the top went
back to top-route-10's floorplan: the 60.05 x 85.86 um tile, 56%, a band of
30.78 um. Two layouts were built from the same synthesized netlists on 8
threads, each with the narrowed hold exception of the shift mode (plan,
Timing exceptions), which changes no stage's timing but is an input of
every stage:

* top-route-10 again, with its grid as it was. Every figure of the flow
  came out as in top-route-10 (final setup +1.6 ps, hold +8.7 ps, one
  global-route edge over, no router violation).
* top-route-11, with the grid of top-grid-1: M5 pairs every 2.7 um instead
  of 5.4 um, the M8 and M9 mesh at 2 um straps 1 um apart instead of 1.8
  and 1.2 um, and a 0.288 um M7 strap over the spine halfway between each
  two of the M7 pairs. top-grid-1 found half of the spine's drop in the
  cells' rails and their vias up to M5, and a third in the mesh.

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-10
     - top-route-11
   * - placement, setup after repair
     - +9.0 ps
     - -232.3 ps (repair strung rebuffers on bank 9's write mask)
   * - clock tree, setup
     - +0.5 ps
     - +0.9 ps
   * - global route: over capacity
     - 3.1% of the die, worst 119%
     - 4.3% of the die, worst 119% at (147.1, 63.8)
   * - global route: repair
     - 8,526 buffers, setup -17.6 ps after repair
     - 10,772 buffers, setup +4.7 ps after repair
   * - global route: edges over their adjusted capacity
     - 1 (one track)
     - 13 (14 tracks)
   * - detailed route
     - no violation
     - no violation
   * - final, extracted
     - setup +1.6 ps, hold +8.7 ps
     - setup +12.6 ps, hold +8.4 ps

The placement's miss was the repair's, not the grid's: the clock tree
stage's repair took it back to +0.9 ps, as in run B of top-floorplan-1.
The denser M5 costs M3 and M5 tracks at the via stacks, and the global
route shows it in the share of the die over capacity, but the repair at
global routing now ends with margin, and the router finishes clean.

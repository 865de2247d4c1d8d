top-place-13: what crowds the spine, and narrower bank strips
===============================================================

top-place-12 overflowed in global routing over the far macro columns and
at the spine's south end. These runs read where the cells stood and tried
one cause at a time, each from the same floorplan and synthesized netlist,
through the flow's placement and repair (8 threads where noted, else 4),
judged by a global route of the repaired placement: once with the stock
adjustment of 0.25 on every layer, and for the last two also with the
layer adjustments of the route stage (0.40 on M2, 0.25 on M3 and M4, 0.15
on M5, 0.10 on M6 and M7).

What the placement showed
-------------------------

Measured on the placement of top-place-12 (20.52 um strips), by where each
cell's origin stands:

* The spine's middle held 10,037 um2 of cells in about 11,600 um2 of rows
  (87%), the bank strips 3,295 and 3,256 um2 in about 7,200 um2 each (46%).
  Of the cells in the west strip, 3,216 um2 were the strip's own group and
  68 um2 others: the placer keeps the rest of the top out of the strips'
  regions, so the middle could not spill into them.
* The output stream's skid storage (6,032 registers) stood in the middle
  from 100 to 330 um up the spine, the vertical fallback's lane and select
  registers about 200 um up, where the sixteen lanes' transport meets on
  average, and the projection in the spine's south end. Every output bit
  then ran from the skid to its output entry in the band in one cycle; that
  path sets the clock (-55.8 ps in the placement rebuilt on 8 threads).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - overflow, stock / by layer
     - setup WNS after repair
     - kept
   * - top-place-12 as it was (20.52 um strips)
     - 83,524 / not run
     - +5.2 ps (CI's 4 threads)
     - no
   * - density 0.58 instead of 0.70
     - 150,675 / not run
     - -81.4 ps
     - no: spread cells lengthen every wire
   * - fallback's registers held in the band under the spine
     - 246,734 / not run
     - -193.3 ps
     - no: the skid stayed up the spine and the data went down and up again
   * - fallback and skid with their gates held in the band and the lowest
       86 to 130 um of the middle
     - not run
     - -695 and -1326 ps
     - no
   * - output muxes joined to the output stage's regions
     - 108,272 / not run
     - -127.9 ps
     - no
   * - the spine's south end kept free of cells
     - detailed placement failed
     -
     - no
   * - bank strips 17.28 um
     - 49,867 / 23,258
     - +15.0 ps
     - no
   * - bank strips 14.04 um
     - 28,845 / 11,421
     - -169.8 ps (an output port path)
     - yes

Narrower strips leave the middle wider (45.9 um at 14.04 um strips against
32.9), and the overflow fell with them. Timing after repair moved by more
between runs than by any one setting: the worst path was an output port's
mux or the skid's path into the band in each, wherever the placer put
them. The 14.04 um strips went into the flow (top-route-1); the overflow
left lies at the spine's south end, between the band and the lowest
macros, and over the lowest far macros, where the skid's outputs cross to
the band.

Not tried yet: moving the skid storage or the projection by an RTL change,
and keeping the south end free with the fallback held beside it.

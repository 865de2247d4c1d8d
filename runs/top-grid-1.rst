top-grid-1: a denser top grid for the spine's static drop
=========================================================

On top-route-10's layout ``make checks-ir`` read 1.88% on VDD and 1.92% on
VSS against the top's 1.6% (top-ir-1), with the drop spread over the whole
spine. This study looks for where that drop sits and changes the grid for
the new floorplan (die 233.928 x 374.49 um, eight tiles beside a 99.5 um
spine). The flow's stages were not run. A study script in the build folder
(not committed) reads a database of the new floorplan, removes its supply
wires and pins, builds a grid with the commands of the top's grid script,
with its sizes set from the environment, and runs the router's static
analysis as the drop estimate does: the same sheet and via resistances, the
bump sources that ``flow/scripts/bump_sources.py`` derives from the new
floorplan's log and DEF (220 points on VDD, 240 on VSS), 12.18 mW a tile
and 1.6 mW a macro.

Cells take sign-off's instance powers of the old layout. On the placed
database (``3_place.odb``) 93,537 cells have a row (57.31 mW). 14,969 cells
whose names changed take the mean power of their cell type in the table
(5.77 mW). The other 8,479 instances draw nothing: 8,451 tap and end
cells and 28 cells of types that the table lacks. All cell powers are then scaled by 1.379 to 86.96 mW, the cells'
share of the final layout's 235.6 mW in top-ir-1 (235.6 - 8 x 12.18 -
32 x 1.6), so that the total matches the check. The tree database
(``4_cts.odb``) needed almost no scaling (24,389 cells by type, 12.25 mW,
scale 0.994). Rebuilding the grid of the script before this change gave
the same figures as the floorplan's own grid (2.14% and 2.15%), so the
rebuild is faithful.

Where the drop comes from
-------------------------

We split the drop of the 20 worst cells among layers by lowering one
layer's resistance by 20% at a time. With the currents fixed the drop is
the sum over layers of each resistance times its derivative, so these
shares add up to the whole (the 20% step makes them sum to 107%, which is
scaled out below). Placed database, at the grid before this change and at
the committed one:

.. list-table::
   :header-rows: 1

   * - part of the grid
     - VDD, old grid
     - VSS, old grid
     - VDD, new grid
     - VSS, new grid
   * - cell rails (M1, M2 and V1)
     - 37%
     - 40%
     - 16%
     - 23%
   * - vias from the rails up to M5 (V2 to V4)
     - 11%
     - 11%
     - 10%
     - 9%
   * - M5 and V5
     - 6%
     - 8%
     - 8%
     - 8%
   * - M6 and V6
     - 11%
     - 10%
     - 8%
     - 9%
   * - M7 and V7
     - 4%
     - 3%
     - 6%
     - 6%
   * - M8, V8 and M9
     - 33%
     - 27%
     - 52%
     - 46%

Half of the old drop is the path from a cell along its rail to the
nearest M5 strap of its net. With M5 pairs every 5.4 um that run reaches
2.7 um, and the rails are only 0.018 um wide. The mesh above M7 takes a
third and can't grow much, because its straps already came close to the
kit's 2 um limit. What remains after the change is mostly the mesh, which only
more bumps would lower.

Variants
--------

Each variant was built on the placed database. Track figures are the
share of signal tracks in a window of the spine's middle (the bank strip
between the macro columns, x 100.5 to 133.5 um, y 200 to 210 um) that a
supply shape or via pad blocks, with the layer's spacing to a minimum
wire. M2 (14.3%, the rails) and M4 (33.7%, the via pads on every rail) are
the same in every variant, and M8 and M9 carry no signal.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - M3
     - M5
     - M6
     - M7
   * - the grid before this change
     - 2.14%
     - 2.15%
     - 5.2%
     - 8.3%
     - 17.2%
     - 13.4%
   * - M5 pairs every 2.7 um
     - 1.45%
     - 1.41%
     - 10.5%
     - 17.0%
     - 17.2%
     - 13.4%
   * - and M8/M9 at 2 um straps 1 um apart (first change)
     - 1.37%
     - 1.34%
     - 10.5%
     - 17.0%
     - 17.2%
     - 13.4%
   * - and M6 0.576 um wide
     - 1.26%
     - 1.25%
     - 10.5%
     - 17.0%
     - 28.0%
     - 13.4%
   * - and M6 pairs every 2.7 um
     - 1.21%
     - 1.17%
     - 10.5%
     - 17.0%
     - 33.1%
     - 13.4%
   * - and a 0.544 um M7 strap between the pairs over the spine
     - 1.19%
     - 1.26%
     - 10.5%
     - 17.0%
     - 17.2%
     - 26.4%
   * - and a 0.288 um M7 strap between the pairs over the spine
       (second change, the committed grid)
     - 1.18%
     - 1.26%
     - 10.5%
     - 17.0%
     - 17.2%
     - 21.7%
   * - the committed grid with M6 pairs every 2.7 um
     - 1.08%
     - 1.13%
     - 10.5%
     - 17.0%
     - 33.1%
     - 21.7%

One run with M5 pairs every 2.16 um read 1.52% on VDD and 1.18% on VSS.
It came from an early version of the study script that kept the old M9
straps, the VDD figure was not looked into, and the variant was dropped. The narrow M7 strap gains as much as the wide one,
because the drop it removes is in the M6 runs and the M6 to M7 vias, not
in M7. On the old final layout the global router used 46.5% of M3, 38.1%
of M5, 29.8% of M6 and 20.2% of M7 over the die, so the M7 strap is the
cheapest of the extra steps. The tiles' signal pins are on M4 and M6, so
M6 in the spine also carries every wire between a tile and the spine, and
the M6 variants were left out. The M5 step can't be avoided. Without it the
rails and their vias hold 1.0 to 1.1 points and the mesh 0.6 to 0.7, more
than 1.3% together even with ideal M5 to M7.

The new grid on the clock-tree database
---------------------------------------

The tree database is closer to the final layout, and on it the worst
cells are the macros' clock buffers at the ends of rows beside the macros
(``macro_clock_18`` at 153.7, 206.6 um on VDD and ``macro_clock_9`` at
153.9, 366.7 um on VSS), where a rail is fed from one side only:

.. list-table::
   :header-rows: 1

   * - grid, on ``4_cts.odb``
     - VDD
     - VSS
   * - the grid before this change
     - 2.44%
     - 2.56%
   * - first change (M5 every 2.7 um, mesh at 2 um)
     - 1.51%
     - 1.46%
   * - committed grid (with the spine's M7 straps)
     - 1.38%
     - 1.37%
   * - committed grid with M6 pairs every 2.7 um
     - 1.27%
     - 1.27%

These rail ends make the figure depend on where the M5 straps fall next to
the macros' halos. With the committed grid and the M5 offset at 0.9, 1.5
and 2.1 um in place of 0.3 um the tree database read 1.59%/1.55%,
1.40%/1.48% and 1.49%/1.31%, and at 0.45, 0.6 and 2.4 um 1.42%/1.42%,
1.46%/1.46% and 1.38%/1.50%, so the offset stays at 0.3 um. Short M5
straps at those rail ends, which the router's grid builder can add on its
own but the flow's grid commands can't, read 1.20% and 1.33% on the same
database.

The other floorplan, which moves the output skid storage into the band,
had only a placed database. There the grid before this change read 1.88%
and 1.82%, and the committed grid 1.07% and 1.16%.

Result and what was not checked
-------------------------------

The committed grid reads 1.18% and 1.26% on the placed database and
1.38% and 1.37% on the tree database, against 2.14%/2.15% and 2.44%/2.56%
with the grid before this change. It reaches the 1.3% goal on the placed database
but not on the tree database, where the rail ends beside the macros set
the figure. M6 pairs every 2.7 um would bring the tree database to 1.27%
for another 16 points of the spine's M6. Bump sources derived from the
new grid's DEF are the same points as before, because the M9 straps keep
their centres.

Not checked: the figure on the final layout, which comes only from
``make checks-ir`` after the full run; the routing cost in setup, overflow
and router violations; the kit's rules on the new grid (the 2 um M8/M9
straps come under the two-cut rule for wires 1.805 um and wider, which the
via arrays there meet on paper, and the new M7 straps add M6 to M7 vias);
sign-off's own ir check; and the other floorplan after its clock tree.
The estimate reads 15 to 23% higher than sign-off's ir check on the old
layout (top-ir-1), and the cell powers come from the old layout.

top-grid-2: the top grid's last drop miss, at the row ends beside the macros
===========================================================================

The project's drop estimate at 1.6 mW a macro read 1.44% on VDD and 1.62%
on VSS on top-route-11 (top-ir-2), 0.02 points over the top's 1.6% on VSS.
This study finds where that drop sits and tries grid changes on the same
final database. The flow's stages were not run for the variants.

Inputs
------

The machine had been replaced, so top-route-11 was built again from the
committed flow (``make final`` at both levels, 267d73f). The flow is
deterministic, and the rebuild gave the same figures as before: setup
+12.6 ps and hold +8.4 ps extracted, 13 global-route edges over by 14
tracks, no router violation, 129,254 cells.

Instance powers come from ``signoff run signoff/tahoma_tvp.toml --only
power,ir -j 6`` on that layout (signoff 1.6d, 12 minutes for the power
check), with the tile's power from a tile run of the same kind (12.18 mW).
The top's own cells draw 89.1 mW over the fill phase. ``make checks-ir`` on
these inputs gives 1.44% and 1.62%, the same as top-ir-2.

``flow/scripts/grid_study.tcl`` reads the final database, removes every
supply wire and every signal wire, builds the grid again from a variant of
``flow/scripts/top_pdn.tcl`` and writes a database and a DEF. The bump
sources of each variant come from its own DEF and log
(``flow/scripts/bump_sources.py``), and ``flow/scripts/ir_check.py`` runs
the estimate on it as ``make checks-ir`` does. Each variant took about 20 s
on 2 threads. Built again without a change, the grid gives exactly the
figures of the routed database.

Where the drop sits
-------------------

The worst points of both nets are the west ends of the rows east of the
east macro column (x = 166.6 um), where each macro's clock buffer stands at
the macro's pins and the rail is fed from one side only:

::

    PHY_EDGE_ROW_1377_6_Left_6742 M1 166.6440 373.1400 0.011337   (VSS, top of g_bank[18])
    macro_clock_9                 M1 166.9140 373.1400 0.011327
    macro_clock_14                M1 166.9140 285.6600 0.010513
    macro_clock_12                M1 166.9140 251.6400 0.010102
    macro_clock_20                M1 166.9140  75.6000 0.010036

Of the 2,000 worst VSS pins, 872 lie in the 20 um square at (160, 360) um,
the spine's north-east corner. Both corners of the spine's north end lie
beside VDD bumps (70.3 and 170.3 um at y = 367.5 um), so VSS there is fed
from bumps 50 um away. The local part, from the row end to the next M5
strap, is about 1 mV of the 11.3 mV.

Variants
--------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - cost
   * - top-route-11's grid, rebuilt
     - 1.44%
     - 1.62%
     -
   * - M9 mesh shifted by 1 um (other straps under the pads)
     - 1.46%
     - 1.62%
     - none
   * - VDD and VSS bumps swapped
     - 1.63%
     - 1.43%
     - none; the miss moves to VDD at the west column's north end
   * - M6 straps 0.576 um wide
     - 1.38%
     - 1.51%
     - M6 tracks in the spine and band
   * - M6 pairs every 2.7 um (as M5)
     - 1.34%
     - 1.49%
     - M6 tracks in the spine and band
   * - the same and 0.544 um M7 straps over the spine
     - 1.33%
     - 1.48%
     - and M7 tracks

A first try gave every cell a power in proportion to its area, with the
same total. It read 0.80% and 0.79%, with the worst points elsewhere, so the
drop follows where the power sits (the clock and the cells at the macros'
pins) and only the sign-off run's table serves. The M6 pairs take the most
for their cost. Put into the floorplan's grid they moved the placement and
cost the band's paths 30 to 190 ps (top-route-12 to -15). Over the spine's
top 35 um alone (1.43% and 1.50% here) and added after the clock tree,
they route clean with +18.6 ps of setup (top-route-16), which the flow now
builds. The spine's M7
straps add 0.01 points and were left as they are. No change reached the
planned margin (about 1.3%) on VSS. The rest of the drop is in the mesh
between the bumps and the spine's north end, and the bumps' pitch and
checkerboard are the specification's.

top-route-16: the north M6 set added after the clock tree
=========================================================

top-route-12 to -15 showed that any change to the floorplan's grid moves
the placement, and with it the band's output paths by tens of
picoseconds. Here the floorplan's grid stays that of top-route-11, and
``flow/scripts/top_pdn_north.tcl``, sourced at the end of the clock tree
stage's hook, adds M6 pairs every 2.7 um over the spine's top 35 um
(``TOP_M6_NORTH_DEPTH``): seven pairs from y = 349.9 um, joined to the M5
straps below and the M7 straps above. Placement, the tree and their repair
are therefore those of top-route-11 (the clock tree stage's summary gives
the same slack and hold-buffer figures), and only routing sees the new straps.

The first run of this stage ended with 176 router violations, all of them
V6 cut spacing at y = 18.07 um in the band: pdngen had also joined the M7
straps to slivers of M6 there, far from the new set, with 88 vias beside
those of the floorplan's grid. The script now notes every supply shape
before pdngen and removes each new one that lies south of the set, and the
second run routed clean::

    top pdn north: 7 M6 pairs from 349.893 um, 88 shapes south of them removed

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-11
     - top-route-16
   * - clock tree, setup and hold
     - +0.9 ps, +9.9 ps
     - the same
   * - global route after repair, setup
     - +1.2 ps
     - -11.8 ps (``u_stream_out.read_select`` into the skid words)
   * - global route, tracks over the adjusted capacity
     - 14
     - 9
   * - detailed route
     - no violation
     - no violation
   * - final, extracted
     - setup +12.6 ps, hold +8.4 ps
     - setup +18.6 ps, hold +8.2 ps
   * - cells, hold buffers
     - 129,254, 9,321 (3.63%)
     - 128,938, 9,361 (3.68%)
   * - drop at 1.6 mW a macro (VDD, VSS)
     - 1.44%, 1.62% (top-ir-2)
     - 1.44%, 1.49% (estimate with top-route-11's instance powers for
       the 226,644 instances that both layouts share)

The drop figures of this layout come from its own sign-off power run in
the whole sign-off (make-signoff-2). The worst VDD point moved to the row
end beside the west macro column at y = 339.4 um, just south of the set.
The global router's estimate misses on the same band paths that extraction
passes with margin. One session a stage, at the slow corner, summed the
wire and cell delays along the worst of them (clock path included):

.. list-table::
   :header-rows: 1

   * - ``read_select[8]`` into ``g_skid[11].g_out[1].word[15]``
     - after global routing
     - final, extracted
   * - slack
     - -11.8 ps
     - +42.7 ps
   * - wire delay
     - 97.0 ps
     - 61.8 ps
   * - cell delay
     - 451.9 ps
     - 432.9 ps

The estimate puts 57% more delay into these wires than extraction
finds, and the heavier loads slow the cells too. The gap is listed in
signoff/pending with these figures.

Handoff-1: the first hand-off of both levels
============================================

``make handoff HANDOFF_BUILD=DIR`` at commit fd37e14 with a clean tree, on
the final layouts of run make-signoff-1 (the tile of tile-signoff-10 and
the top after its ECO, as top-signoff-7 judged it), then
``make handoff-views``. The views it copied equal the committed ones, so
views/ did not change, and ``signoff run --only rebuilt`` passes 5 of 5
items at each level. Every session ran on 3 threads, one after another.

.. list-table::
   :header-rows: 1

   * - level
     - time
     - peak memory
     - files
     - largest
   * - tvp_fill_tile
     - 66 s
     - 0.7 GB
     - 19 files, 80 MB (both SPEF files are one, linked)
     - GDS 26.8 MB, SPEF 18.8 MB for each corner
   * - tahoma_tvp
     - 388 s, manifest included
     - 2.1 GB
     - 19 files, 714 MB (both SPEF files are one, linked)
     - SPEF 214 MB for each corner, GDS 205 MB, netlist 16.5 MB, SDC 10.7 MB for each mode

Each of the top's eight timing-model sessions took about 33 s and each of
its four constraint sessions about 36 s, most of it in reading the
database and the parasitics. The committed views come to 9.8 MB: the top's
functional models are 2.2 MB (slow) and 2.3 MB (fast), its scan chains
2.1 MB, and the tile's models 1.4 and 1.5 MB.

The scan chain definitions trace 7 chains of 3,924 flops in the tile and
105 chains of 59,117 flops at the top (49 of the top's own, with 14 lockup
latches inside them at clock-domain changes, and the tiles' 56), in the
same order as the scan stitch's chain files. The tile's chains pass
through 9 inverter pairs that the repair put on scan paths. The scan shift
simulation of sign-off's final netlists against the definitions
(``make checks-scan``, 54 s) passes at both levels::

    CHECK scan_shift tvp_fill_tile PASS    3,949 cells, 35,541 cell values, 0 mismatches
    CHECK scan_shift tahoma_tvp PASS       59,380 cells, 1,484,500 cell values, 63,208 output bits, 0 mismatches

The top's floorplan check finds all 923 pins of the placed top where
views/tahoma_tvp.pins has them, and its new bad case, two input bits
exchanged, fails as it must.

Not run: the timing models were not used to time the top or a chip, and
no tool outside this flow read the LEF, Liberty or SDC files. The
extraction serves both corners, since the kit's rules hold one model.

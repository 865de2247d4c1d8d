top-checks-11: the project's own checks on top-route-11
=======================================================

The project's checks ran on top-route-11's final netlists and database,
with the top's whole sign-off run top-signoff-9 and the tile's run of the
same layout as tile-signoff-10 (one target at a time)::

    make -k checks-scan checks-cell-mix checks-xcheck checks-bist
    make checks-ir THREADS=2

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, tile
     - PASS: 7 chains, longest 561, 3,993 bits and 35,541 cell values
       compared, no mismatch
   * - scan shift, top through the tiles
     - PASS: 105 chains, longest 569, 62,998 bits and 1,484,500 cell values
       compared, no mismatch, test mode held every cycle
   * - cell mix, tile
     - PASS: hold buffers 1.96% of 3,457 um2, SLVT 7.91% of 23,118 cells
   * - cell mix, top
     - PASS: hold buffers 3.62% of 20,115 um2 (9,321 cells), SLVT 19.0% of
       130,395 cells
   * - four-state reset, RTL and netlists
     - PASS: 5,883 samples, none unknown
   * - BIST through the TAP on the final netlists
     - PASS
   * - static drop at 1.6 mW a macro
     - FAIL: 1.44% on VDD, 1.62% on VSS against 1.6% (top-ir-2, listed)

Not run on this layout: the flat timing across both levels and the clock
script (``checks-flat`` and ``checks-clock``). Their sessions, next to the
sign-off run, took the machine near its memory, and an earlier sign-off
run beside another had been ended by the kernel for lack of memory. Their
last figures are top-checks-10's, on top-route-10.

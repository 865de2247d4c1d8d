top-route-12 to -15: denser M6 in the floorplan's grid
=======================================================

top-grid-2 found that M6 pairs every 2.7 um, in place of 5.4 um, take the
drop at 1.6 mW a macro from 1.62% to 1.49% on VSS. Four layouts put such
straps into the floorplan's grid (``flow/scripts/top_pdn.tcl``), each
built from synthesis to the final stage on 8 or 6 threads with the rest of
the flow as in top-route-11. Each was judged at global routing, after the
repair there, and the last two were routed to the end.

.. list-table::
   :header-rows: 1

   * - run
     - second M6 set
     - drop, top-grid-2's estimate (VDD, VSS)
     - setup at global routing
     - overflow (tracks)
     - final, extracted
   * - top-route-11
     - none
     - 1.44%, 1.62%
     - +1.2 ps
     - 14
     - setup +12.6 ps, hold +8.4 ps
   * - top-route-12
     - over the whole grid (spine and band)
     - 1.34%, 1.49%
     - -120.5 ps, 581 endpoints
     - 9
     - not run (the router finished clean)
   * - top-route-13
     - above the band (y > 35 um)
     - 1.34%, 1.49%
     - -151.5 ps, 1,073 endpoints
     - 18
     - not run
   * - top-route-14
     - the top 55 um of the spine
     - 1.40%, 1.50%
     - -216.5 ps, 1,525 endpoints
     - 2
     - setup -185.3 ps, hold +4.6 ps
   * - top-route-15
     - the top 35 um of the spine
     - 1.43%, 1.50%
     - -27.7 ps
     - 5
     - setup +0.6 ps, hold +8.6 ps, router clean

In every run the worst paths were the band's, not the spine's: the output
stage's ``read_select`` into the skid words, ``candidate`` into
``column_data``, and the input beat into the projection. In top-route-14
and -15 the new straps lie 300 um away from them. The grid is built before
placement, and the placer and its repair read the supply shapes as
blockages, so any change to the grid gives a different placement, and the
band's paths, which stand within a few picoseconds of their limit, come
out anywhere between +13 and -200 ps. The layouts also differ in their hold
buffers (9,321 in top-route-11, 11,664 in top-route-15).

top-route-15 meets timing by 0.6 ps in the flow's own report, too little to
expect sign-off's run to pass without an ECO. The next attempt therefore
adds the same straps after the clock tree stage (top-route-16), so that
the placement stays that of top-route-11.

top-route-18: the projection in the band
========================================

top-route-17's netlist and floorplan with ``u_project`` added to
``TOP_BAND_UNITS``, so that the projection joins the input stream and the
sequencer in the band's region under the spine during global placement
(the regions are released after it). The run stopped at routing, since
its purpose was the placement (6 threads, a scratch build of the same
commit).

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-17
     - top-route-18
   * - placement, after repair
     - -24.2 ps
     - -281.0 ps (``u_project.issue_data`` into ``u_scatter_bus.root``)
   * - clock tree
     - +12.9 ps
     - +6.8 ps
   * - global route, after repair
     - -56.7 ps (TNS -15.1 ns)
     - +2.0 ps (TNS 0)
   * - global route, tracks over
     - 1
     - 25
   * - router violations
     - 0
     - 0

The band's region under the spine held 6,751 cells (2,707 without the
projection). The placement's long path from the projection's issue
register to the scatter bus's root is mended by the repair at placement
and the tree. top-route-20 takes the change into the project's flow.

top-route-19 kept the projection free and lowered ``TOP_UTILIZATION`` to
53% (die 251.37 x 402.30 um, 101,126 um2, 3,210 um2 more than here). It
read +12.6 ps after placement, +3.8 ps after the tree and +2.3 ps at global
routing with 1 track over, and the router stopped at 24 violations. It was
not taken, for the die area.

top-route-20, the flow's run of this change with the core reset's budget,
reached the final stage at -111.4 ps, on the core reset's port paths
(listed), a projection path whose two registers' clocks arrived 58 ps
apart, and 139 endpoints of the skid's read into the output words, worst
-38.0 ps::

    u_stream_out.read_select[19] -> u_stream_out.g_skid[8].g_out[1].word[6]   -38.0 ps

On that path ``read_select[19]`` takes 140 ps through five buffers of its
tree, which reaches the read gates of all 16 lanes (448 loads), and the
read gate's result then runs 280 ps of wire from the entries, which the
placer spread from y = 1.5 to 380 um (centre 215.8 um), to the output word
in the band.

top-route-21 held each lane's entries in a region 100 um tall above the
band, between the far macro columns (lanes 0 to 7 west of the middle, 8 to
15 east). The spine's south end then crowded: after the tree it read
-129.7 ps (TNS -19.3 ns), with the output handshake at -113.3 ps and the
projection at -101.1 ps, and it was stopped. The fix taken instead is a
copy of the read select in each lane (top-route-22).

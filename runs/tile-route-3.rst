tile-route-3 and tile-route-4: lockup latches on the functional budget
======================================================================

tile-route-3 added the functional budget on ``scan_out`` to the flow's SDC,
beside the shift budget, so that the repair sees the latch paths. It swapped
the latches to SLVT (keeping x1) and the port buffers to BUFx6f, yet eight
paths stayed short.

::

    scan_lockup_4/CLK (DLLx1_ASAP7_75t_SL)     549.6   (falling edge at 340)
    scan_lockup_4/Q                      46.4  596.0
    output_scan_out[4]1174/Y             20.9  616.9
    data required time                         603.1
    slack (VIOLATED)                           -15.3

The latch was clocked 35 ps after the reference register, partly because
the tree builder had put all eight latches on one leaf that spans the east
edge. Sizing can't recover that, so tile-route-4 hangs each latch on the net
above its leaf buffer (``flow/tvp_fill_tile/post_cts.tcl``). That brings it
about 27 ps ahead of the registers' mean arrival, within the 34 ps (5% of
the period) that sign-off's clocks check allows a register on a port path.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-3
     - tile-route-4
   * - setup WNS, final
     - -13.0 ps
     - +11.8 ps
   * - setup TNS, final
     - -96.3 ps
     - 0
   * - hold WNS, final
     - +9.0 ps
     - +9.9 ps
   * - lockup latch latency from the falling edge, slow
     - about 200 ps
     - 157 ps
   * - register latency, slow
     - 177 to 186 ps
     - 180 to 188 ps

tile-route-4 went to the whole sign-off run (tile-signoff-2), which read
the latches 27.6 ps ahead of the mean at the slow corner, against 34 ps.
That leaves them only a few picoseconds, which a later tree could use up,
so the clocks check is the one to watch.

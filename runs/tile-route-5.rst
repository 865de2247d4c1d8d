tile-route-5: pins of the stall ports and names of the port buffers
===================================================================

The stall RTL brought two ports that the pin script did not know,
``seq_stall`` and ``out_valid``. The pin placer put ``out_valid`` on the
north edge, away from the spine, and ``make check-floorplan`` failed on
tile-route-4's placement::

    FAIL pins:side: 558 of 560 signal pins on the right edge, not out_valid
    FAIL pins:order: ... core_clk 29.2-70.7; bank_rdata[64:127] 45.0-59.4 ...

Both now join the middle group, ``out_valid`` last, and the check's group
takes ``out_valid`` too.

The whole sign-off run on tile-route-4 (tile-signoff-2) also found 16 nets
without parasitics, and its power and drop checks stopped on the same cells::

    fail SS: 16 of 25762 loaded nets have no or partial parasitics (unrouted or open?): scan_out_chain_0, ...
    error run: the parasitics do not fit the layout (instance output_scan_out\[0\]1170:Y not found)

These were the nets on both sides of the buffers that
``flow/tvp_fill_tile/port_buffers.tcl`` puts behind the lockup latches,
named after their ports with brackets (``output_scan_out[0]1170``). The
extraction writes such a name escaped and the timer doesn't find it again.
The buffers and their input nets now take names without brackets
(``scan_out_0_buffer1120``, ``scan_out_0_latch1120``).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-4
     - tile-route-5
   * - setup WNS, final (flow)
     - +11.8 ps
     - +8.7 ps
   * - hold WNS, final (flow)
     - +9.9 ps
     - +9.9 ps
   * - skew at the registers, slow and fast
     - 7.4 and 7.9 ps
     - 11.6 and 13.2 ps
   * - hold buffers
     - 562 (1.4%)
     - 604 (1.6%)
   * - signal pins on the east edge
     - 558 of 560
     - 560 of 560
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - cell area
     - 3,478 um2
     - 3,483 um2

The floorplan check passes again (16 of 16), and ``make test-checks`` shows
its three bad cases failing. tile-signoff-3 took the layout, timing, deck,
structure, equivalence and gate-simulation checks of tile-route-5 with
``--record``, which wrote ``runs/signoff.csv``::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        60 of 60 items passed
    PASS  gatesim      10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       20 of 20 items passed
    SIGNOFF PARTIAL tvp_fill_tile (not signed off): 18 passed

Sign-off read +13.5 ps of setup slack, +9.8 ps of hold, 35.1 ps of skew,
12.2 mW and 0.37% of drop on VDD (against 0.8%). The lockup latches now
stand 30.7 ps ahead of the mean arrival at the slow corner, against the
34 ps allowed, which is the figure with the least room. The bench,
coverage, RTL and crossing checks were not run again on this layout, and
the mutants only in tile-signoff-4.

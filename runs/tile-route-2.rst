tile-route-2 and tile-signoff-1: scan_out misses the functional budget
======================================================================

tile-route-2 rebuilt the tile from synthesis on the committed stall RTL
(3,924 flops) with the settings of tile-route-1. The flow met timing, and
tile-signoff-1 then ran sign-off's structure, slack, clocks and electrical
checks on it.

::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": seq_column[0], ...
    FAIL  slack        57 of 60 items passed
            fail output_setup/func/SS: -0.028515 ns (at least 0), scan_lockup_0/Q to scan_out[0]; 8 of 197 endpoints miss
    PASS  clocks       20 of 20 items passed
    PASS  electrical   25 of 25 items passed

The functional modes hold every port, ``scan_out`` included, to 35% of the
period. A lockup latch opens on the falling edge, so its port path starts
half a cycle late: in the slow corner the latch opened at 535 ps, its output
left the port at 649 ps, and the port was due at 620 ps. The flow's SDC timed
``scan_out`` against the shift clock only, so the repair never saw the miss.
``seq_column`` is unread by design, as the interface specification says.

The fix for the second is an ``[[allow]]`` entry. For the first, see
tile-route-3 and tile-route-4.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, final
     - sign-off
   * - setup WNS, slow corner
     - +7.7 ps
     - -28.5 ps (scan_out), +9.6 ps at typical
   * - hold WNS, fast corner
     - +9.1 ps
     - +8.6 ps
   * - skew at the registers
     - 8.7 ps
     - 8.4 ps
   * - port skew
     -
     - 4.8 ps
   * - hold buffers
     - 867 (2.0%)
     -

The flow's hold margin of 10 ps left 8.6 ps at sign-off, so the flow reads
hold within 2 ps of sign-off here. Checks other than these four were not run
on this layout.

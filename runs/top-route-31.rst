top-route-31 and top-eco-31: the top with the TAP's request copy
================================================================

The TAP now clears the BIST request that goes to the core at the instant
``core_rst_n`` falls, and keeps a copy of its own (``request_sent``) for
the take (commits bf21d8f and 9c4e562). That adds one register with an
asynchronous clear to the top. Synthesis gives 79,179 cells (27,923
registers), against 79,017 for top-route-29. The flow, constraints and
tile are those of top-route-29.

A first start at bf21d8f was stopped in routing, because the ``reset_core``
sweep showed that clearing the request register alone also kept the TAP
from counting a request as taken when the reset came after the
acknowledge had passed. The layout from 9c4e562 was made twice: a change
to ``tools/tools.mk``, which every stage reads, sent the ECO's make back to
the floorplan, and the second build gave the same figures.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup, worst
     - projection paths
     - skid reads
     - TNS
   * - top-route-29 (earlier RTL)
     - final
     - -104.7 ps (core reset's ports)
     - -16.8 ps
     - met
     - -0.39 ns
   * - top-route-31
     - global route
     - -125.9 ps (core reset's ports)
     - -85.7 ps
     - -80.2 ps
     - -36.4 ns
   * - top-route-31
     - final
     - -114.3 ps (core reset's ports)
     - -65.4 ps
     -
     - -12.2 ns
   * - top-signoff-25
     - sign-off, before the ECO
     - -55.3 ps (ports, listed)
     - -62.5 ps, 702 endpoints
     -
     - 
   * - top-eco-31
     - flow's extraction after the ECO
     - -114.2 ps (ports)
     - -44.6 ps
     - -30.7 ps
     - -5.8 ns

The routing itself is better than top-route-29's (2 tracks over against
12, no router violation, no open net). Setup is not. At the tree stage only
the two port paths missed; the projection's first stage and the skid's
reads fell behind at global routing. In both layouts the product
registers stand 240 to 320 um north of the beat registers in the south
band, so that path carries about 300 ps of buffered wire (eight BUFx2 in
the worst one) ahead of the multiplier. top-route-29 happened to leave it
16.8 ps short, which its ECO closed. Here the placement of the slightly
larger netlist left it 65 ps short, and the capture clock of the product
registers arrives 45 ps earlier than the launch clock of the beat
registers. The paths out of the product registers miss too (by up to
9 ps), so no clock skew is free to move.

ECO trials
----------

Each trial ran ``flow/scripts/eco.tcl`` on top-route-31 with the flow's own
extraction in place of sign-off's, in a flow variant of its own, and was
read with a report of the worst register-to-register paths::

    default settings                               -40.4 ps   tns -6.9 ns
    area 20 % a period, reachable ends closed      -41.2 ps   tns -7.5 ns
    the same with wide late nets                   as above
    area 30 % a period, high effort, reachable     -44.7 ps   tns -4.5 ns
    a second round on the last result              no gain
    register copies allowed                        none made (placement only)

The stage now uses the fourth setting (tools/eco_settings.tcl), which
closes more endpoints and leaves the worst one 4 ps further behind than
the default. The committed ECO on sign-off's extraction (top-eco-31)
buffered three scan outputs, resized 624 cells and routed 1,825 nets
again::

    eco after:
    worst slack max -114.2      worst slack min 8.6      tns max -5756.0
    u_project.product_x[1][13]$_DFFE_PP_/D ... -44.6 (VIOLATED)
    u_stream_out.g_skid[10].g_out[0].word[6]$_DFF_P_/D ... -30.7 (VIOLATED)

Sizing and buffering have reached their limit on this placement. Closing
the paths needs the projection's first stage placed nearer the band, or
a placement that again happens to leave less than about 20 ps for the ECO.
Neither was tried in this session. The miss is listed (rows
``tahoma_tvp:slack:setup/*/SS``).

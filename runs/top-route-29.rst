top-route-28 to -30: the top with the 13-entry skid
===================================================

The output stream's stall now counts the results still open in the round
trip, so the skid holds 13 entries where it held 24 (commit 07e2772).
Synthesis gives 79,017 cells (27,922 registers), where the 24-entry skid
gave 86,317. The top was laid out from synthesis to the final stage three
times on the tile of tile-signoff-17.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - die
     - global route
     - router
     - final stage (flow's extraction)
   * - top-route-28
     - 56%, projection held in the band (the flow as it stood)
     - 240.894 x 385.560 um, 92,879 um2
     - 305 tracks over
     - 216 violations
     - -128.6 ps on the core reset's ports, -83.1 ps on skid reads
   * - top-route-29
     - 57%, projection left to the placer
     - 239.706 x 383.670 um, 91,968 um2
     - 12 tracks over
     - no violation, no open net
     - -104.7 ps on the core reset's ports, -16.8 ps on beat_data into
       the projection's products, hold +7.5 ps
   * - top-route-30 (6 threads)
     - 57%, projection held in the band
     - 239.706 x 383.670 um
     - 
     - 370 violations left, unrouted nets: the stage stopped
     - 

At 56% the smaller netlist still gave a die 255 um2 over release 1.0's
92,624 um2, because the netlist has about 500 cells more than release
1.0's. 57% puts it under. The projection had joined the band only because
the 24-entry skid filled the spine's south end. With 13 entries it fits
there again, as in release 1.0, and the band held the projection only at
the price of congestion (top-route-28 and -30). top-route-29 is the layout
that goes on to the ECO and sign-off.

Lines from top-route-29's summaries::

    global route overflow, H, V and total: ... 0 /  2 / 12
    router violations: 0
    open nets: 0
    worst slack max -104.7      worst slack min 7.5      tns max -391.0
    clock core_clk slow: register latency 190.8 to 432.3 ps, skew 241.6 ps

No skid read misses in the flow's extraction of top-route-29.

top-signoff-17 and top-eco-30
-----------------------------

``signoff run signoff/tahoma_tvp.toml --only parasitics,slack,electrical
-j 12`` on top-route-29, before any ECO, took 63 minutes::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   25 of 25 items passed
    OPEN  slack        87 of 96 items passed
            fail setup/func/SS: -0.01235 ns, u_stream_in.beat_data[56]$_DFFE_PP_/QN
                 to u_project.product_y[1][13]$_DFFE_PP_/D; 20 of 62441 endpoints miss, by 0.08439 ns in all
            fail output_setup/func/SS: -0.050441 ns, core_rst_n to s_axis_tready; 2 of 484 endpoints miss
            fail output_setup/func/TT: -0.015477 ns
            (capture and bist the same)
    figures: period_ns=0.68 setup_slack_ns=-0.050441 hold_slack_ns=0.007491

No read of the skid misses. The ports need no added buffer. The ECO stage
(``make eco LEVEL=tahoma_tvp SIGNOFF_OUT=build/signoff/top_pre29``)
resized 83 cells and routed 263 nets again. In the flow's extraction the
projection paths went from -16.8 ps to -0.2 ps, and the core reset's ports
stay at -104.8 ps. The layout after the ECO has had no sign-off run, and
no whole sign-off run has been made on either.

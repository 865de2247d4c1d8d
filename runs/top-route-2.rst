top-route-2: the top's first full pass, to GDS
================================================

The flow of top-route-1 with each macro's clock pins on the leaf of its
bank's nearest register, the repair at global routing skipped, and
detailed routing bounded, built by the Makefile on 8 threads from the
same synthesized netlist and floorplan (tiles MY, 14.04 um strips).

Stages
------

::

    placement, setup WNS at the slow corner: -86.2 ps (func, capture, bist), +797.2 ps (shift); hold +0.5 ps (bist)
    tree of core_clk: registers 117.9 ps apart by the timer, shift_clk 332.4 ps
    hold buffers after the tree: 13,988 (8,520 in top-route-1); setup WNS after the repair -117.0 ps (m_axis_tdata[35])
    global routing, the route stage's layer adjustments: overflow 46,554, 46.5% of the tracks used
    detailed routing, violations after each pass:
        126,975  160,021  122,388  95,736  53,688  31,980  84,972  88,552  87,309  83,963  81,647  53,687
    after the last pass: 0 signal nets without a wire, but the router's check still finds nets not fully connected
    final database and GDS merged with the tile's GDS; the final report on global-route estimates
    (the router's report lists 23,213 shorts, and extraction refuses such a layout)

With 30 passes allowed, the same passes followed one another up to the
twelfth, but a pass had grown from about two minutes to seven, so the run
was stopped there and the stage now ends after twelve passes (0 to 11).

Joining the macros to their leaf gave no gain in hold: the count of hold
buffers rose from 8,520 to 13,988, and the repair's last worst endpoint
was a scan input. The hold misses were not counted by endpoint for this
tree (for top-route-1's they were: 3,266 macro inputs, 1,310 output-stream
registers, 677 bank registers). The tree spreads the registers of core_clk
over 118 ps by the timer, against the 40 ps asked of the builder; the
cause was not traced in this run.

The worst setup paths after the tree are the output ports' muxes, whose
select registers in the band (u_stream_out.data_side) sit far from the
muxes of their half lanes, and the output stream's skid storage, which
placement puts 100 to 330 um up the spine (top-place-13).

Sign-off
--------

The whole sign-off run on this layout is recorded in top-signoff-1.

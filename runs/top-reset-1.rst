top-reset-1: the core reset timed as stream I/O, and the route stage's open nets
================================================================================

The top's flow of release 1.0 on the current RTL, built with
``make synth floorplan place cts route LEVEL=tahoma_tvp THREADS=4`` after
``core_rst_n`` got an input delay of 272 ps against ``core_clk`` (design
plan, Port budgets) and the route stage lost its lift of the stock stop on
unrouted nets. The tile's views came from a separate build of the tile.

The first build bounded the reset's paths to registers at one period plus
the budget. That bound counts from the port's arrival, which the input
delay puts after the reference register's clock (about 430 ps), so the
flow read the TAP's paths 149 ps short and chained rebuffers onto the
reset. The test-mode path from ``core_rst_n`` through the fabric's bypassed
synchronizer to ``ahb_hrdata[3]`` was timed as a crossing into
``fabric_clk``::

    core_rst_n -> ahb_hrdata[3]: -1981.7 ps after the tree, -2027.3 ps at global routing

The constraints now add the clock's mean arrival to the bound and give
the ``ahb_hrdata`` path the same bound beyond the AHB budget, and the
second build is the one recorded here.

Routing
-------

The route stage's summary with its new line::

    global route overflow, H, V and total: ... 0 /  1 /  4
    router violations: 0
    open nets: 0

The hook after detailed routing printed the same count, so the stock stop
did not fire. The flow gate reads -87.4 ps of setup at global routing,
which the gate before this change would have passed at any value under
the -11.8 ps row, and so did the first build's -2027.3 ps.

The reset's paths
-----------------

One session a mode, on ``5_route.odb`` with the router's own extraction of
the routed wires and the mode's constraints, read the two paths at the
slow corner for setup and the fast corner for hold:

.. list-table::
   :header-rows: 1

   * - path
     - inside the top
     - setup, func, capture and bist
     - hold
     - setup, shift
   * - ``core_rst_n`` to ``s_axis_tready``
     - 95.6 ps
     - -76.5 ps
     - +11.1 ps
     - +818.1 ps
   * - ``core_rst_n`` to ``m_axis_tvalid``
     - 123.4 ps
     - -70.3 ps
     - +26.3 ps
     - +790.3 ps

To ``s_axis_tready`` the path is the port's driver (6.3 ps), a slew buffer
that the flow added (19.2 ps), the input buffer (21.6 ps), the AND gate
(19.9 ps), the output buffer (27.8 ps) and 7 ps of wire, against 82 ps.
To ``m_axis_tvalid`` the net crosses 110 um of the band with one more
buffer and an inverter. Both budgets count from one reference register,
whose clock arrives at 410.7 ps late and 354.0 ps early at this corner.
The two do not cancel on a path from pin to pin, which costs another
56.7 ps. Every other path from ``core_rst_n`` meets its bound.

Without the slew buffer and with the gate at its pin the cells alone
would take about 75 ps to ``s_axis_tready``, and a reference register at
sign-off's mean arrival costs about 38 ps, so the flow cannot close
either path. Both are listed in ``signoff/pending`` with these figures.
Sign-off was not run on this layout, and the final stage was not built.

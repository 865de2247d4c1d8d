top-route-22 to -26: the read select's copies, the enable's nets and the route stage
====================================================================================

top-route-22 took each lane's copy of the skid's read select (commit
9fd4964) into the flow of top-route-20. Its placement first stopped in the
scan stitch::

    scan stitch: 33225 flops in 58 chains of 572 to 577, ...
    (the router's error) Attempt to destroy dont_touch instance input377

Timing-driven global placement buffers ``scan_en``'s 33,000 loads itself,
and the stitch removes those buffers and builds the enable's tree anew
behind the port's own buffer, which the regions script keeps from removal.
The placement had put a buffer of its own on the path at the port, so the
stitch took the kept buffer for one of the placement's. A trial session
with the same placement on 8 threads instead left the new tree with 594
loads, since the walk stopped at a gate that the placement had added. The
regions script now keeps the enable's nets from the placement's
buffering, and the stitch releases them, starts behind the first kept
buffer and never removes one (commit e2d1458). The stitch then reached all
33,657 enable loads through 2,184 buffers.

At global routing the flow's own repair then flagged 68,508 long wires and
added 183,044 buffers (21.8% of the area) with 6 tracks over, where
top-route-19's layout of nearly the same netlist had needed 10,151. Its
log named pins of the banks with edges of up to 1,152 ps from switching
neighbours on routes over the macros and tiles, a check that no limit
of the specification asks for. The run was stopped in detailed routing,
and a second run on 6 threads gave the same placement and tree (setup
-128.9 ps after the tree on the core reset's two port paths alone, TNS
-252.9 ps), so the thread count was not the cause.

top-route-23 skips the flow's repair at global routing and repairs setup
and hold there with ``flow/scripts/top_post_grt.tcl`` (commit of the route
stage). The repair met setup on every path but the core reset's two (from
-20.4 ps to +2.1 ps on the skid's reads and the sequencer), with 6,673
cells resized and about 590 hold buffers in all. The router then stopped
after 30 passes with 347 violations (171 LEF rule, 103 shorts, 45 metal
spacing, 25 cut spacing, 3 corner spacing).

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-20
     - top-route-23
   * - clock tree, setup (without the core reset's ports)
     - -56.3 ps
     - met
   * - global route after repair, setup
     - -125.1 ps (TNS -16.0 ns)
     - -114.1 ps (TNS -0.67 ns), the core reset's ports and a bank write
       of -25.1 ps
   * - global route, tracks over
     - 53
     - 6
   * - router violations
     - 0
     - 347

top-route-24 called the router a second time from the first call's wires,
as the landscape flow did (top-land-16). It stopped at the same 347, with
the count no longer falling: 81 shorts, 79 end-of-line keep-outs and 39
spacing faults on M6 stood along the east tiles' west edges (x = 178 to
190 um) over the whole height, at spots with more nets than tracks. A
scripted trial that took the wires of all 244 nets in those faults out and
routed them again ended with 584.

top-route-25 kept the read select's copies and the stitch's fix for the
kept buffer, without holding the enable's nets during placement, and with
the flow's own repair at global routing. That repair found 7,666 long wires
and added 11,952 buffers, as on the other layouts, so the hold on the
enable's nets had caused top-route-22's 183,044. Timing was the best of
these runs (final stage -82.4 ps and TNS -172.0 ps, nearly all of it on
the core reset's two port paths, and the skid's reads within 34 ps at
global routing), but the router stopped with 205 violations after two
calls.

top-route-26 is top-route-20's flow and RTL again (commit 74abe2f), on 8
threads: the same placement, the same global route (-125.1 ps, 53 tracks
over) and no router violation. Its layout is the one that sign-off judges,
and its setup misses beyond the core reset's ports (the projection path
whose clocks arrive 58 ps apart, and the skid's reads at up to -38.0 ps)
are left to the ECO after sign-off. The read select's copies, the enable
nets' hold, the route stage's own repair hook and the second router call
are not in the flow; their commits are 9fd4964, e2d1458, 6798614 and the
route stage's trial of top-route-24.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route setup
     - router violations
     - final setup
   * - top-route-20 and -26
     - projection in the band
     - -125.1 ps
     - 0
     - -111.4 ps (core reset ports), -56.0 ps, -38.0 ps
   * - top-route-22
     - read select copies, enable nets held in placement
     - 183,044 buffers added; stopped
     - --
     - --
   * - top-route-23
     - the same, own repair hook at global routing
     - -114.1 ps
     - 347
     - -128.3 ps (core reset ports), -14.2 ps
   * - top-route-24
     - the same, second router call
     - -114.1 ps
     - 347
     - not extracted
   * - top-route-25
     - read select copies, stock repair, second router call
     - -80.1 ps
     - 205
     - -82.4 ps (core reset ports)

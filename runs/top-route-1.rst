top-route-1: the top's first clock tree and routing
====================================================

The placement of top-place-13 (14.04 um bank strips), built by the
Makefile on 8 threads, taken through the project's clock tree stage and
the stock routing stages.

Pin access
----------

The first try stopped before global routing: 10,068 block pins had no
access point. The tiles and macros had been placed where the floorplan
computed them, off the routing tracks. place_macro without -exact puts a
block where its pins meet the tracks, except the tiles turned R180: the
tile's pins alternate between M4 (pitch 48 nm, offset 12) and M6 (pitch
64 nm, offset 16), and once the tile is flipped vertically the two layers
ask for origins that differ by 8 nm modulo 16 nm, so no position serves
both. The eastern tiles are now mirrored (MY), which keeps every pin on a
track with the origin on a 0.192 um step in y. The floorplan check passed
on the result (channels of 2.076 to 2.268 um, utilization 60.1%).

Placement and tree
------------------

::

    placement, setup WNS at the slow corner: -86.2 ps (func, capture, bist), +797.2 ps (shift)
    tree of core_clk: latency 201.0 to 422.3 ps (tile pins early by their insertion delay)
    registers of core_clk 117.9 ps apart by the timer; shift_clk 332.4 ps
    hold buffers added after the tree: 8,520; setup WNS after the repair -66.5 ps (an output port)

The macros' clock pins had been tapped one buffer above the leaf of their
bank's nearest register. A trial of the tree alone on the same placement
read the hold into the macros at -59 ps: the tapped net spans tens of
microns, and the macro's two clock pins (25 fF each) at its far end took
92 ps of wire, so the macros were clocked later than their registers, not
earlier. Of the 5,700 endpoints that missed hold after that tree, 3,266
were macro inputs, 1,310 the output stream's (skid registers behind clock
gates) and 677 the banks'. The next run joins each macro to the leaf
itself.

Routing
-------

Global routing with the route stage's layer adjustments overflowed by
72,657 (tightest at the west far macro's south end, 336% of what detailed
routing can fill), against 11,421 for the same settings on the placement
alone: the tree and the 8,520 hold buffers add to the same places. The
stock repair at global routing then found 37,002 long wires on the detours,
added 90,969 buffers and could no longer legalize the placement. With that
repair skipped, detailed routing began at 446,057 violations and had
640,159 before its second pass ended, after 15 minutes of it; the run was
stopped there.

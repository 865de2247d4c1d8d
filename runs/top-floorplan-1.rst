top-floorplan-1: the top on the specification's outline
========================================================

The specification's utilization of 62% gives an outline of at most 87,650
um2 (234.04 x 374.49 um at 1:1.6). With the tile of 60.05 x 85.86 um the
four tiles and their channels took 352 um of that height and left a band
of 20.25 um (top-place-14), so these runs first changed the tile's shape
and then what the band holds. Every run started from the same synthesized
netlists on 8 threads (4 for the tiles), at ``TOP_UTILIZATION = 62``, and
was judged at placement, after the clock tree and at the first global
route that follows it (the route stage's layer adjustments). None was
taken to detailed routing.

Two tile shapes of the same area were hardened through the whole flow:

.. list-table::
   :header-rows: 1

   * - tile
     - die
     - flow's final setup and hold
     - router
   * - ``FLOORPLAN_ASPECT`` 1.18
     - 66.15 x 77.76 um (5,144 um2)
     - -0.9 ps, +9.3 ps
     - clean
   * - ``FLOORPLAN_ASPECT`` 1.30
     - 63.13 x 81.54 um (5,147 um2)
     - +11.9 ps, +9.0 ps
     - clean

The 1.18 tile then passed the whole sign-off on its own (tile-signoff-11:
SIGNOFF PASS, setup +15.9 ps, hold +8.9 ps, drop 0.40%).

Top runs
--------

"Over" is the share of the die where the first global route after the tree
asks for more tracks than detailed routing can fill, and "worst" the
tightest 2.3 um square; top-route-10 on the old outline read 3.1% and 119%.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - placement setup
     - global route
   * - A
     - 1.18 tile, band 52.65 um, spine 99.47 um (middle 33.63 um), skid
       storage and fallback up the spine as before
     - +4.8 ps
     - 9.8% over, worst 119% at (117.4, 191.5); after the router's repair
       26,902 endpoints failed, -3,633 ps at ``u_project.product_y``, since
       the projection stood at the north end (y = 342 to 365 um) and its
       input stream in the band
   * - B
     - 1.30 tile, band 37.53 um, spine 105.57 um
     - -227.8 ps
     - 99 edges over, worst 131% at (111.7, 187.0); -267.4 ps after repair
   * - C
     - A with each lane's skid storage in the band under its pins
     - -158.7 ps
     - 22.5% over, worst 617% at (96.9, 70.7)
   * - D
     - C with the projection in the band and 16.20 um bank strips
     - +5.6 ps
     - 24.8% over, worst 918% at (166.4, 58.1)
   * - E2
     - C with the fallback and the last transport stage in the band, and
       the denser grid of top-grid-1
     - -169.2 ps
     - 24.0% over, worst 801% at (96.9, 65.0)
   * - F
     - E2 with the projection and the scatter root in the band
     - -301.5 ps
     - 37.9% over, worst 842% at (166.4, 58.1)
   * - G
     - F with the gates whose inputs all come from one part of the band
       (six logic levels, 2,900 gates)
     - -173.4 ps
     - 38.5% over, worst 867% at (96.9, 70.7)
   * - H
     - G with all of the output stream but its first two transport stages
       in the band, and a gate joining the part that feeds most of its
       inputs (8,800 gates)
     - +10.7 ps
     - 13.6% over, worst 146% at (99.2, 57.0); after repair 24,078
       endpoints failed, -2,851 ps at a macro's write mask
   * - I
     - H with the AHB registers in the band, and the denser grid of
       top-grid-1 without its M7 straps over the spine
     - +2.1 ps
     - 6.3% over, worst 121% at (96.9, 84.4); after repair 28,134
       endpoints failed, -2,612 ps at ``g_tile[6].nbr_hi_in[6]``, and the
       repair ended at -276.5 ps (3,331 endpoints)
   * - J
     - I with the whole grid of top-grid-1
     - +3.5 ps
     - 7.6% over, worst 124% at (134.5, 75.2); after repair 27,259
       endpoints failed, -2,965 ps at a bank's read word
   * - K
     - I with the grid of top-route-10
     - -71.6 ps
     - 4.7% over, worst 119% at (82.1, 182.4); after repair 47,388
       endpoints failed

What the runs showed
--------------------

In A the band was 2 to 22% full and the spine's middle 72 to 87%. The
placer drew the output transport north, where the sixteen lanes meet on
average, and the projection with it, so the one-cycle paths from the band
to the projection and from the skid to the output words crossed most of
the spine's 320 um.

Moving the skid storage into the band (C to G) filled the band but made
global routing far worse. The congestion report named the nets: in G, 977
of the 5,004 nets that crossed the middle at y = 77 um were skid entries
on their way to read-mux gates above the band. The band's regions keep
every other cell out while the placer runs, and the read muxes, the
fallback's lane selects and the projection's multipliers are gates without
a name of their own, so they stood just outside the band's top edge, and
every entry's word crossed that edge. The first-level read-mux gates also
take ``read_select``, a register of the skid's control, so a rule that
joins a gate only when all its inputs come from one part of the band
missed them (G). Holding the whole output stream below the spine and
joining each gate to the part that feeds most of its inputs (H) left the
band 42 to 70% full and the middle 23 to 43%, and took the congestion from
38.5% to 13.6% of the die.

What is left in H lies at the spine's south end, vertical, mostly on M3
(7,309 of 15,135 tracks of overflow): the scatter broadcast going up (144
of 4,084 nets there), the transport going down (278), the configuration to
the tiles, and gate-to-gate nets between the band and the spine. The
router's estimate then put detours on the write masks of the lowest
macros and on long nets, and setup failed by nearly 3 ns, where
top-route-10 read -428 ps at the same point before its repair.

From I on, the congestion was close to top-route-10's, but the router's
repair after global routing grew the design instead of closing it. In K
it found 43,046 long wires (4,854 in top-route-10), inserted 140,903
buffers in 123,655 nets (8,526), added 17.8% of cell area (0.8%), took 23
minutes (8 s), and reported that the rows had no room left for buffers and
larger cells; 152,829 nets met their limits too narrowly for what routing
may add (1,266). Setup then failed at 47,388 endpoints. The denser grid
of I and J cost 1.6 to 2.9 points of congested die against K.

None of the runs reached detailed routing with timing near closure, so the
die-area goal stays open (signoff/pending) and the layout with the best
sign-off result, top-route-10 with its 60.05 x 85.86 um tile, is carried
forward. The settings that these runs added to the band's regions (the
skid, the rest of the output stream, the projection, the broadcast's root
and the AHB registers in the band, and the gates that join it by their
inputs) were not kept in the flow. What was not tried: limits on the
router's repair margins at global routing, and a tile shape between 1.18
and 1.30 with the output stream in the band.

Design review
=============

The plan was reviewed against the requirements before design work began,
and again later on a second reading. Each
row below is a case that broke the plan as it then stood, the fix that the
plan and the specification now carry, and the testbench run or flow run that
must show it. The runs are those of the testbench (``+test=NAME``) and of
the flow as named in ``runs/``. Nothing in the review itself was simulated.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Test mode was a scanned TAP data-register bit with a synchronous
       reset, so the first shift edge loaded pattern data into it, and at
       power-up with TCK idle it could come up set and bypass the reset
       synchronizers.
     - serious
     - The TAP state machine, instruction register, ``TEST_MODE`` and
       ``MBIST_CTRL`` are outside scan and reset straight from
       ``jtag_trst_n``.
     - ``tap`` (Test-Logic-Reset clears test mode), ``reset_tap`` (TRST
       clears it with TCK stopped); the scan shift simulation checks test
       mode every shift cycle; the four-state reset simulation checks test
       mode and TDO under TRST before TCK starts
   * - R2
     - TRST was released through a synchronizer, so the block's TAP missed
       the first two TCK edges while the chip's TAP followed TMS into
       Shift-IR.
     - serious
     - The TAP's reset asserts and releases straight from ``jtag_trst_n``;
       the release is timed as recovery and removal against ``tck``.
     - ``tap`` (IDCODE from the first TCK edge after TRST rises)
   * - R3
     - Toggle crossings with separate domain resets replayed an old start,
       flipped a toggle on a fabric reset, made a spurious BIST request
       after TRST, or hung an AHB write during a long core reset.
     - serious
     - Four-phase handshakes, idle at reset on both ends; a reset of either
       domain resets both ends; requests count only after both sides are
       out of reset; AHB writes complete during a core reset.
     - ``reset_core``, ``reset_fabric``, ``reset_tap`` in bench run
       top-bench-1: each reset at its minimum length in every core cycle
       and every fabric cycle of the COMMIT, START and status transfers,
       and in every TCK cycle of the BIST request and done transfers, with
       every core cycle there only where the core's end acts or the TAP
       takes the acknowledge; each reset is followed by an access in the
       first cycle after it ends. ``make checks-reset-sweep`` (run
       top-sweep-3) takes every core cycle of the BIST transfers, the
       request's cycle 0 included
   * - R4
     - ``core_rst_n`` falling just before an edge with ``s_axis_tvalid``
       high left the registered ``s_axis_tready`` at 1, so a beat was
       retired by the source and lost; ``m_axis_tvalid`` likewise.
     - serious
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the raw reset
       at the port. ``core_rst_n`` is asserted in step with ``core_clk``
       with a 272 ps budget, so both paths are timed as stream I/O.
     - ``reset_core``; sign-off's setup at the two ports, listed as a miss
       in ``signoff/pending``
   * - R5
     - Converging motion put all four records of a beat into one bank at
       four different words, and a one-cycle hold lost two of them.
     - serious
     - A beat is issued over as many cycles as its most-loaded macro needs
       (one to four), in slot order, with the stream held.
     - ``collide``
   * - R6
     - The 35% tile-port split failed where the top had no register: the
       derated macro read alone exceeded the top's share on
       ``bank_rdata``, exchange paths used more than a period, and
       ``bank_wdata`` had too little time for the mux and wire.
     - serious
     - Read data is registered in the bank strip, write data in front of
       the macro, and the neighbor exchange crosses one spine register
       (four cycles, within five).
     - flat timing across the hierarchy, slow and fast corners, every
       mode
   * - R7
     - The first outline could not hold the stack of band and tiles, the
       top's 62% did not follow from the geometry, and the band could not
       hold a skid buffer for the stall round trip.
     - serious
     - The die is derived from its contents at 1:1.6, the skid is sized
       from the round trip and kept per lane along the spine, and the tile
       is shaped to its column.
     - the first floorplan; the utilization and channel check on the
       placed design
   * - R8
     - IR drop was checked at the workload's average power, while the tiles
       are busy only about a third of a frame tile.
     - serious
     - Power and drop are taken over the fill phase alone, between the
       bench's ``fill_start_ns`` and ``fill_end_ns`` figures.
     - sign-off power and drop at both levels
   * - R9
     - The scan swap after the floorplan added about 555 um2 to a tile that
       had been sized without it, taking it to about 77%.
     - serious
     - Cores are sized from the area after the scan swap.
     - the utilization check on the placed design after the swap
   * - R10
     - A coherent vertical pan of one row left row 0 all holes with no
       candidate in either pass, and its window read cleared words.
     - serious
     - Valid flags travel with the exchange and the output; invalid
       entries weigh zero; a lane without a valid result takes the
       vertical fallback.
     - ``motion`` (pans of +1, -1, +2 and -2 rows)
   * - R11
     - A filled hole has no luma of its own, so its weight came from the
       cleared luma field and the result depended on the luma order.
     - serious
     - Hole flags travel into the window, and pairs with a filled hole are
       weighted from the depth table.
     - ``disocclusion`` (both luma orders)
   * - R12
     - A phase written during beat 600 took effect four cycles later, so
       one frame tile used two phases; a weight-table write during the
       right-to-left pass split a tile between two tables.
     - serious
     - Working copies load only at a frame-tile boundary, the tables once
       more at the start of the fill; ``STATUS`` shows a pending commit.
     - ``config``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Every record moves down one row (vy 64, phase 128), so row 0 gets
       nothing, yet its window still holds valid entries from row 1. The
       centre is an unfilled hole, the depth table can give a zero weight
       sum, and a meaningless result would leave marked valid.
     - serious
     - A result is invalid whenever the window's centre has no valid
       vector, so the fallback supplies it; with a valid centre and a zero
       weight sum the centre vector is sent.
     - ``motion``, ``disocclusion`` (a row with no projected block)
   * - S2
     - After a core reset in mid-tile the source carries on with beat 501,
       which a cleared counter takes as beat 0, so every later tile is
       misaligned.
     - serious
     - ``s_axis_tlast`` always ends an input tile; a tile of the wrong
       length gives no output, its banks are cleared and ``ERROR_COUNT``
       counts it.
     - ``length``, ``reset_core``
   * - S3
     - Around a core reset the core loads configuration that an AHB write
       is changing, or that a fabric reset is clearing, with no handshake
       to protect it.
     - serious
     - The payload register has no reset and is written only while the
       handshake is idle; the load after a core reset is an ordinary
       handshake that completes before ``s_axis_tready`` can rise.
     - ``reset_core``, ``reset_fabric``; the sign-off crossing check holds
       the payload to the qualified scheme
   * - S4
     - A configuration of several registers had no commit, so a tile
       boundary between two writes used half of it.
     - serious
     - Writes change programming registers only; ``COMMIT`` snapshots the
       whole set, and a commit made while another is pending is sent next
       without stalling AHB.
     - ``config``
   * - S5
     - A ``START`` written during or just after a core reset was
       acknowledged on AHB and then lost.
     - serious
     - ``START`` is a pending bit in the fabric domain that a core reset
       does not clear, sent once both sides are out of reset.
     - ``reset_core``

Cases worked through without a fault: coherent motion at full rate,
collisions of two records on one block in one beat and in consecutive beats,
the passes' use of the 1R1W macros, the field widths (36 + 28 = 64 and
16 x 28 = 448), the U-turn of the neighbor chain under R180, and the
arithmetic of the IR split ((1.6 + 0.8) x 1.25 = 3.0).

The first routing of the top changed the last but one: the tile's pins
alternate between M4 and M6, and turned by R180 no position puts both on
the top's tracks, so the eastern tiles are mirrored (MY) instead (plan,
Floorplan). The chain still crosses at the north end, but between two
eastern tiles it now runs about a tile's height along the spine, through
the same spine register; its timing is read from the top's layout runs.

Later layout runs changed the floorplan's sizes. At the 62% target the
band was 20.25 um tall and could not hold both the output stream's skid
storage and the projection near the pins; the top is now laid out at 56%
(53.1% placed in top-route-5), a miss of the utilization target that is listed as open
(plan, Floorplan; runs top-place-14 and top-route-4). The neighbor chain,
the pins and the budgets are unchanged by it.

Floorplan review
----------------

A floorplan for the specification's outline of 87,650 um2, with a tile of
66.15 x 77.76 um that leaves a band of 52.65 um and a spine of 99.47 um,
was reviewed before its layout runs, on the requirements, the plan, the
new floorplan's text and the placed database of its first run
(top-floorplan-1, run A). The derived figures (die, band, spine, middle
and utilization) came out as the text stated them. The fixes below were
tried in the later runs of top-floorplan-1. None of those runs passed
global routing, so this floorplan was not carried forward (plan,
Floorplan), and the rows stay as the record of what it would need.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With the skid storage and the fallback up the spine, the three
       transport stages of a lane bunched beside their own tile (median
       3.3 um apart), and the one-cycle paths into the band ran up to
       318 um (skid entry to output word) and 311 um (the fallback's
       16-to-1 lane select).
     - serious
     - The whole output stream but its first two transport stages is held
       in the band, the skid of each lane under its pins and the rest
       under the spine, with the gates that the band feeds.
     - top-floorplan-1, runs H to K
   * - F2
     - The plan gave the projection no place, and the placer put it at the
       north end (product registers at y = 342 to 365 um), 106 to 316 um
       from the input stream in the band, with the scatter broadcast's root
       beside it, so the broadcast ran south. The plan also miscounted the
       broadcast: 198 bits, with the two half branches both running through
       the south half (396 wires there).
     - serious
     - The projection and the broadcast's root are held in the band under
       the spine, and the broadcast is counted at 2 x 198 bits.
     - top-floorplan-1, runs F to K
   * - F3
     - The band, 12,699 um2 with the channel above it, held 1,252 um2 of
       cells (9.9%), while the bank strips were 85 to 88% full and the
       middle 73 to 85%. The text's claim that only the middle changed was
       wrong: the strips are 77.76 um long instead of 86.4 um.
     - moderate
     - The band takes the projection, the output stream and the AHB
       registers (42 to 70% full in run H). The strips keep 14.04 um,
       since 16.20 um strips changed nothing that run D could show.
     - top-floorplan-1, runs D and H
   * - F4
     - The mirrored east tiles keep their lower row's neighbor pins at the
       south end, so the exchanges between tiles 4 to 7 run 153 to 157 um
       with legs up to 149 um through their spine register, and rows 7 and
       8 are 165 um apart at the north end. The register count (4 of the 5
       cycles) holds.
     - moderate
     - None in the floorplan. The top side of each leg has 238 ps (35% of
       the period), and its timing is read from the layout runs.
     - sign-off slack of the routed top; ``g_tile[6].nbr_hi_in`` was among
       the worst paths at global routing in run I
   * - F5
     - With the skid in the middle, about 1,614 vertical wires cross the
       spine's south end against about 1,703 usable tracks in its 33.6 um.
     - moderate
     - The skid moves to the band, which leaves about 1,190.
     - top-floorplan-1, global-route overflow of runs H to K
   * - F6
     - The spine's M6 straps run 0.378 um from the west tiles' edge, on the
       own tracks of 63 tile M6 pins, which can leave only by a via.
     - minor
     - None in the grid yet; the router's violations would show it.
     - router violations of the routed top
   * - F7
     - The tiles stand on a 0.192 um step in y, so the channels are 2.304
       and 2.112 um, below the 2.16 um of the derivation, and the north
       tiles' top edge lies 0.03 um above the core.
     - minor
     - None: the channels carry wires only and stay far under 12 um.
     - the top's floorplan check (channels at most 12 um)
   * - F8
     - The outline is 87,604 um2 against 87,650; an own cell area 51 um2
       (0.33%) larger after the scan swap gives a die over the goal.
     - minor
     - None: the cell area is fixed by the frozen RTL.
     - sign-off's ``die_area_um2`` goal

Landscape floorplan review
--------------------------

The landscape floorplan of release 1.1 was reviewed on the requirements
and the plan's section on it before any of its layout runs. The reviewer
recomputed the plan's figures from the macro's LEF, the kit's track
pitches and OpenSTA models of buffered wires at the slow corner. The
first plan put each tile's four macros in one row with a 2.16 um gap west
of each, and the bank logic in a strip between the macro row and the tile.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A macro's 210 signal pins sit on M4 along its 33.6 um west edge, and
       its supply stripes start 48 nm inside it, so the pins can only be
       left flat into the gap beside it. A gap of 3.3 um has about 161 M3
       and M5 tracks for 210 wires that must all climb 33.6 um to the
       strip.
     - serious
     - Each tile's macros stand in two rows of two, mirrored on the west
       side, with their pin edges facing a bank column of about 27 um in
       the middle of the tile's width, as the near column faced its strip
       in release 1.0.
     - the layout runs of release 1.1 (top-land-1 on)
   * - L2
     - The plan's cut along the band's top counted M3 over the macros, so
       its 20,102 tracks were more than the edge can hold, and it left out
       the macros' own 6,720 pin wires, which crossed the row.
     - serious
     - The cut table counts no M2 to M4 track over the macros, and with
       L1's arrangement the pin wires stay in the bank column.
     - plan-estimate-2
   * - L3
     - The bank strip of about 38 um was 71 to 83% full with the banks
       (about 1,207 um2 a tile) and the port registers.
     - moderate
     - The bank column and the port strip give about 2,000 um2 a tile,
       about 70% full.
     - placement of top-land-1
   * - L4
     - The utilization counts the channels between tiles (about 1,690
       um2), which hold no rows, so the rows are about 64% full at the 62%
       share.
     - minor
     - None: the share is the specification's, over the die less the
       tiles. The plan says which parts hold wires only.
     - the top's floorplan check
   * - L5
     - The middle of the band under tiles 3 and 4 held the input side and
       the output stage of lanes 6 to 9, an estimated 71 to 84% full.
     - moderate
     - Lanes 4 to 7 take tile 2's part of the band and lanes 8 to 11 tile
       5's, pins included, and the middle holds the input side and the
       output stream's control only.
     - placement of top-land-1
   * - L6
     - The top's strap pitches (2.7, 5.4 and 10.8 um) do not divide the
       tile pitch, so about 10 of a tile's M5 pins meet a top M5 strap at
       the edge, a different 10 in each tile, and each tile gets its M7
       straps at other places.
     - moderate
     - The core's straps stop 1.08 um short of the tiles (the tiles' grid
       halo). The drop of every tile copy is judged at the top by the
       project's drop estimate with the tiles' own power.
     - router violations of the routed top; ``make checks-ir``
   * - L7
     - The plan's Power section and the tile sections still described
       release 1.0's die, bumps and mirrored tiles.
     - moderate
     - The Power section is rewritten once the 1.1 grid is measured.
     - the 1.1 release notes
   * - L8
     - If the output selects stay by ``m_axis_tready`` at the east end,
       the path to lane 0's pins runs about 350 um through 16 taps against
       388 ps, and misses by 83 ps with LVT cells.
     - moderate
     - The handshake pins and the output stream's control move to the
       middle, and each half lane's select copy (``data_side``) is held in
       its lane's part of the band.
     - sign-off slack of the routed top
   * - L9
     - Tile 0's planned origin (1.095 um) is off the 0.144 um step on
       which the tile's M3 and M5 pins meet the top's tracks; row pieces
       beside the macros are shorter than a tap needs.
     - minor
     - Every tile origin stands on the tile's 0.432 um step
       (``TOP_TILE_STEP``); the macros' backs face each other across the
       channel, which holds no rows.
     - the top's floorplan check; the detailed placer's check
   * - L10
     - The fallback's 350 um select closes with LVT or SLVT cells only
       (+2 to +48 ps with RVT before clock skew).
     - minor
     - None in the floorplan: the repair chooses the threshold voltage,
       and the path's slack is read from the runs.
     - sign-off slack of the routed top

Two later changes of the layout runs were reviewed in the same way: the
scatter bus's last stage for pairs of neighboring tiles (top-land-5) and
each lane's skid storage and first transport stages in its tile's column
(top-land-7).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - L11
     - With the skid storage in the column, the skid's read path runs from
       ``read_select`` in the band's middle up to lane 0's column and back
       down to its output word, 222 to 344 um against about 174 um in the
       band, on the path that was release 1.0's worst (+47.1 ps
       extracted). A wire model gives it 43 to 113 ps more.
     - serious
     - None yet. top-land-9 read -86 ps on ``read_select`` and -183 ps on
       ``skid_count`` into the skid without setup repair after the tree;
       with the repair at global routing, top-land-16's extracted layout
       meets these paths. Should sign-off find them short, a copy of
       ``read_select`` in each tile's column, advanced by the pop, is the
       fix.
     - sign-off slack of the routed top (top-land-16's final stage)
   * - L12
     - The plan's estimate put every copy of the scatter bus's last stage
       at the die's centre, used the new pairing on release 1.0's layout,
       and had no row for the skid's read path; its text gave three
       transport hops of 40 um where the last is 53 um or more.
     - minor
     - The estimate places each copy under its pair, keeps 1.0's pairing
       for 1.0's layout and gains the skid rows (plan-estimate-3); the
       text is corrected.
     - plan-estimate-3

Checked without a fault in the later changes: every tap of the scatter bus
still sees four registers and the same bundle on the same cycle, its reset
leaves still release with the banks', no constraint names a scatter stage,
and the skid entries stay on ``core_clk`` behind gates that ``scan_en``
opens, so they need no new lockup latch.

Checked without a fault in the first review: the outline and its 1.6:1 ratio, the tile's pin
count against its edge (22% of the M3 and 30% of the M5 tracks), the
scatter bus's 257 um last stage, the clock tree's reach, the neighbor
exchange's four cycles, the 547-cycle fill budget, the stall round trip,
and the scan chains' lengths and lockup latches.

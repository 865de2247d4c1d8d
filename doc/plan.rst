Tahoma-TVP design plan
======================

Tahoma-TVP builds the motion-vector field of each interpolated frame for a
phone display processor. Source-block vectors arrive four at a time on a
160-bit stream, are scaled by the frame phase and scattered into a frame tile
of 256 x 16 blocks held in 32 register-file macros. Sixteen row lanes then
fill the holes that the projection leaves, once left to right and once right
to left, and smooth the field with a 3x3 edge-aware filter. The result leaves
on a 448-bit stream, one 28-bit vector per row for each column. The kit is
ASAP7 and the core clock runs at 1.47 GHz (0.680 ns).

The exact behaviour at the ports, the register map and the arithmetic are in
the Tahoma-TVP interface specification. This page explains how the design is
built and why its sizes are what they are.

Levels and units
----------------

The design has two levels. The top, ``tahoma_tvp``, holds the streams, the
projection, the 32 banks with their read-modify-write logic, the fill
sequencer, the output transport, the AHB registers, the TAP and the memory
BIST. The fill tile, ``tvp_fill_tile``, holds two row lanes
(``LANES_PER_TILE`` = 2, in the package ``tvp_pkg``) and is hardened once and
placed eight times. Tile ``t`` holds rows ``2t`` and ``2t+1``; its four macros
(``4t`` to ``4t+3``, macro ``2r + p`` for row ``r`` and column parity ``p``)
sit in the spine beside it.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``tvp_stream_in``
     - top
     - AXI4-Stream slave, skid buffer, beat counter, length check
   * - ``tvp_project``
     - top
     - eight 11 x 8 multiplies, target and range check, same-block
       resolution, issue over one to four cycles
   * - ``tvp_scatter_bus``
     - top
     - registered broadcast of the issued records to the tiles' banks
   * - ``tvp_bank``
     - top
     - one per macro: read-modify-write with forwarding, muxes for
       projection, fill, clear and BIST, BIST compare
   * - ``tvp_fill_seq``
     - top
     - frame-tile state machine, bank addresses of the passes, clears,
       working copies of the configuration, stall handling
   * - ``tvp_stream_out``
     - top
     - output transport, vertical fallback, skid storage, AXI4-Stream
       master
   * - ``tvp_ahb_regs``
     - top
     - AHB-Lite registers and the crossings to and from the core
   * - ``tvp_tap``
     - top
     - IEEE 1149.1 TAP with test mode and BIST access
   * - ``tvp_mbist``
     - top
     - March C- on all 32 macros at the core clock
   * - ``tvp_lane``
     - tile
     - both propagation passes, merge, neighbor exchange, window,
       weights, multiply-accumulate, normalization

Wrappers hold every kit cell that the RTL names: ``tvp_bank_ram`` (the
macro), ``tvp_clock_gate`` (the ICG cell with its test enable),
``tvp_sync`` and ``tvp_reset_sync``.

Frame-tile phases
-----------------

A frame tile passes through these phases. Only the projection and the
right-to-left pass can wait on the outside world.

.. list-table::
   :header-rows: 1

   * - phase
     - core cycles
     - notes
   * - clear
     - 128
     - after a core reset, a BIST run or a discarded tile only, because the
       right-to-left pass clears each word after reading it
   * - projection
     - 1024 or more
     - one beat a cycle, more where records share a macro
   * - projection drain
     - ``PROJECT_DRAIN``
     - the multiplies, the issue, the scatter stages and the bank's
       read-modify-write
   * - left-to-right
     - 256
     - one read a cycle in every lane; write-back follows at a fixed delay
   * - write-back wait
     - 8
     - column 255's result must be in its word before it is read again
   * - right-to-left
     - 257
     - 256 reads and a flush step that completes column 0's window
   * - output drain
     - 27
     - overlaps the next tile's projection

The requirement is that fill and smoothing of a tile finish within 560
cycles, counted from the first left-to-right read to the acceptance of the
last output beat with ``m_axis_tready`` high. The plan's budget is

::

    256 (left-to-right) + 8 (write-back) + 256 (right-to-left)
      + 27 (read to output pin) = 547 cycles

which leaves 13 cycles of margin. The flush step adds one cycle to the
right-to-left pass, inside that margin. The testbench measures the figure
on every tile of the workload.

The read-to-output latency of 27 cycles is the sum of the macro read, the
bank-strip register, the tile's input register, the propagation and merge,
the alignment of the neighbor exchange (four cycles), the window, the filter
pipeline, the tile's output register, the transport up the spine, the
vertical fallback and the output register. The constants in ``tvp_pkg``
give the parts as built.

Neighbor exchange
-----------------

The 3x3 window of a row needs the merged entries of the rows above and below
it. Inside a tile they come from the other lane; at a tile boundary they
cross the spine. A boundary lane's merged entry takes four cycles to reach
the neighboring tile's window: the tile's output register, one spine
register, the neighbor tile's input register and the window register. The
requirement allows five. Every lane delays its own entries and those of its
in-tile neighbor to the same latency, so all sixteen lanes stay
column-synchronous. Row 0's lower neighbor and row 15's upper neighbor are
the rows themselves, looped back at the top through one register each.

The neighbor chain runs up the west side from row 0 to row 7, across the
spine at the north end, and down the east side from row 8 to row 15. The
eastern tiles are mirrored (MY), not turned (R180; see Floorplan), so each
keeps its lower-row pins at its south end: between two eastern tiles the
exchange runs about one tile height along the spine, from the upper tile's
north end to the lower tile's south end, through its spine register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - ``core_clk``
     - ``core_clk``
     - 0.680 ns
     - func, capture, bist
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.5 ns
     - func, capture, bist
   * - ``tck``
     - ``jtag_tck``
     - 20 ns
     - func, capture, bist
   * - ``shift_clk``
     - all three clock ports
     - 5.0 ns
     - shift

The three functional clocks are asynchronous to each other. In shift mode
the chip drives all three clock ports from its 200 MHz shift clock, so every
domain shifts on one clock and no clock mux is needed. Setup uncertainty is
20 ps and hold uncertainty 8 ps in every mode, and every corner carries 5%
on-chip variation on cells and nets. The macros have a typical view only, so
their delays carry 10%.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - purpose
   * - ``func``
     - ``scan_en`` = 0, test mode off
     - mission operation
   * - ``shift``
     - ``scan_en`` = 1, test mode on
     - scan load and unload at 200 MHz
   * - ``capture``
     - ``scan_en`` = 0, test mode on
     - at-speed capture with the functional clocks
   * - ``bist``
     - BIST active
     - March C- on all macros at 1.47 GHz

Port budgets
~~~~~~~~~~~~

Each stream port takes its stream's I/O delay from the requirements each
way against ``core_clk`` (306 ps for the input stream, 272 ps for the
output stream), and the integration notes (Ports and budgets) list every
port. The requirements give the core reset no delay, so we chose one. The
chip's reset controller drives ``core_rst_n`` from a ``core_clk`` register
in the display core's part of the chip, where the warper sits, so the
reset gets the warper's 272 ps, as ``m_axis_tready`` does.

``core_rst_n`` forces ``s_axis_tready`` and ``m_axis_tvalid`` low through
one AND gate each, with no register, so both are paths from pin to pin
within one cycle. The outside takes the reset's budget and the output's
from the 660 ps that the period leaves after the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside the top
   * - ``core_rst_n`` to ``s_axis_tready``
     - 272 + 306 ps
     - 82 ps
   * - ``core_rst_n`` to ``m_axis_tvalid``
     - 272 + 272 ps
     - 116 ps

The two paths do not fit. Each needs the input buffer, the AND gate and
an output buffer, about 75 ps at the slow corner even with the gate at its
pin, and both budgets count from one reference register whose clock path
takes 5% on-chip variation late at launch and early at capture, which no
path from pin to pin gets back (about 40 ps at the mean arrival of 401 ps
in top-signoff-13). Sign-off reads -57.6 ps on the path to
``s_axis_tready`` and -43.0 ps on the path to ``m_axis_tvalid`` at the
slow corner on top-route-27 after its ECO (top-signoff-14; the router's
extraction on top-reset-1 read -76.5 ps and -70.3 ps). On top-route-31
after its ECO it reads -55.3 ps on the path to ``s_axis_tready``
(top-signoff-26), and ``signoff/pending`` lists them.

Crossings
---------

Configuration crosses from ``fabric_clk`` to ``core_clk`` as a payload
register held stable through a four-phase request and acknowledge
handshake. The BIST request crosses the same way from ``tck`` to
``core_clk``, and the BIST result returns as a done level, synchronized in
the ``tck`` domain, that qualifies the capture of the fail bits. Status
returns from the core to the fabric by a second handshake. Every request
and acknowledge passes a two-flop synchronizer, and each payload is timed
with a bounded delay shorter than the synchronizer's two cycles.

Each domain has its own reset, released through ``tvp_reset_sync``. The
chip asserts ``core_rst_n`` on a ``core_clk`` edge (see Port budgets), but
the fabric and TAP domains still see that assertion at any instant of
their clocks, and ``fabric_rst_n`` and ``jtag_trst_n`` are asserted
asynchronously. A reset of either end of a handshake resets both ends,
each side taking the other's reset through its own synchronizer and then a
two-flop copy on its own clock (``tvp_sync``), so that every register of
the side sees the assertion at the same edge. The core acts only on a
request that rises after both sides are out of reset.
All flip-flops other than the reset synchronizers and the TAP use a
synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset. In test mode the reset synchronizers pass the port reset straight
through, so that scan controls it.

Timing exceptions
-----------------

Every exception in the constraints is listed below with the case that
proves it. The top's exceptions are in ``tahoma_tvp_common.sdc``, which each
mode's file sources after setting the mode, and the tile's in
``tvp_fill_tile_common.sdc`` and ``tvp_fill_tile_flow.sdc`` (all in
``flow/constraints``). Line numbers are those of the files as they stand
now. No constraint file uses ``set_multicycle_path``, ``set_min_delay`` or
``set_disable_timing``. A false or bounded path inside one clock carries a
proof from the netlist or an assertion that a testbench runs. For a path
between clocks the proof is the handshake or synchronizer that makes the
timing of the arrival irrelevant.

Three facts of the final layout are used more than once. The first two
were read with the timer on release 1.0's layout (top-route-10 after its
ECO, run top-signoff-8) and on the tile's final layout, and have not been
read again on top-route-26; the counts below are top-route-26's:

- Under each mode's case analysis, the SE pin of every one of the top's
  32,841 scan flip-flops reads 1 in shift and 0 in func, capture and bist,
  and the same holds for the tile's 3,924 under the tile's modes.
  ``scan_en`` reaches every one of them unchanged, and the top drives each
  tile's ``scan_en`` from its own port.
- The flip-flops without an SI pin are the TAP's ``state``,
  ``instruction``, ``test_mode``, ``mbist_ctrl`` and ``jtag_tdo`` (11) and
  the two stages of the seven ``tvp_reset_sync`` instances (14). With the
  top's 81 lockup latches they are the only registers whose D pin stays
  timed while shifting.
- The scan shift bench (``tb/scan/tvp_scan_shift_tb.sv``, run by
  ``make checks-scan``) shifts a random stream through all 114 chains of
  the final netlists, each output repeating its input after exactly the
  chain's length, with test mode checked in every cycle (run top-checks-15
  on top-route-29 after its ECO: 71,469 bits, no mismatch). A scan flip-flop that took
  D while shifting would break its chain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - SDC location
     - paths
     - reason
     - proof or assertion
   * - top, line 28 (flow)
     - between ``core_clk``, ``fabric_clk``, ``tck`` and ``shift_clk``
       (``set_clock_groups -physically_exclusive``)
     - The tester drives the three clock ports with the functional clocks
       or with the shift clock, never both.
     - Both sets are created on the same three ports, and a port carries
       one waveform at a time. Sign-off times each mode in a session of its
       own, without the groups.
   * - top, line 50 (func, shift, capture, bist)
     - ``scan_en`` held at 1 in shift and 0 in the other modes
       (``set_case_analysis``)
     - It defines the mode. The tester holds ``scan_en``.
     - The first fact above: every SE pin of both levels reads the mode's
       value. The clock gates' test enables take the same port.
   * - top, line 53 (func, shift, capture, bist)
     - ``u_tap.test_mode`` held at 1 in shift and capture and 0 in func and
       bist (``set_case_analysis`` on its output pin)
     - It defines the mode. Test mode is set through the TAP before shift
       and capture.
     - ``test_mode`` is outside the chains and changes only at Update-DR of
       ``TEST_MODE``, in Test-Logic-Reset or on TRST (``tvp_tap``), none
       of which a shift reaches while TMS stays 0. The scan shift bench
       checks it is 1 in every shift cycle.
   * - top, line 58 (bist)
     - ``u_mbist.bist_active`` held at 1 (``set_case_analysis``)
     - The mode times the macros under the BIST muxes of ``tvp_bank``.
     - ``bist_active`` is 1 from the start of a run (``IDLE`` to ``START``)
       until ``DRAIN``, the whole time that the BIST drives the macros. The
       func mode leaves it free, so the functional side of the muxes stays
       timed there.
   * - top, line 162 (func, capture, bist)
     - from ``scan_in`` to the SI pin of each top chain's first flip-flop
       and to the tiles' ``scan_in`` pins, bounded at one shift period
     - The tester holds ``scan_in`` still while the functional clocks run.
     - SE reads 0 at every scan flip-flop of both levels in these modes
       (first fact), so no SI value is captured. The bound keeps the paths
       constrained, and shift mode times them at 40% of the shift period.
   * - top, line 163 (func, capture, bist)
     - the same paths, hold (``set_false_path -hold``)
     - as line 162
     - as line 162
   * - top, line 164 (func, capture, bist)
     - from the chain-end lockup latches (``scan_lockup_*``) and the tiles'
       ``scan_out`` pins to the ``scan_out`` ports
     - The tester reads ``scan_out`` only while shifting.
     - No register of the block reads ``scan_out``, and the interface
       specification (Top-level ports) gives the scan ports the shift
       clock alone. Shift mode times these paths at 20% of the shift
       period.
   * - top, line 187 (every mode)
     - from ``fabric_rst_n`` to register data and clear pins, bounded at
       one core period (one shift period in shift)
     - The reset asserts asynchronously. The bound keeps the assertion
       within one cycle of the fastest clock that it reaches.
     - The port carries no clock. With test mode off it reaches only the
       clear pins of the ``tvp_reset_sync`` stages. The release leaves
       ``stage2_n`` on a clock edge and is timed as a register path and as
       recovery and removal at the stages.
   * - top, line 188 (every mode)
     - the same port, hold
     - as line 187
     - An unclocked port has no hold relation. Removal at the synchronizer
       stages stays timed.
   * - top, line 198 (every mode)
     - from ``core_rst_n`` to register data and clear pins, bounded at one
       core period (one shift period in shift) after the port's arrival,
       which is its budget after the clock's mean arrival
     - The fabric and TAP domains see the core reset's assertion at any
       instant, and every domain releases it through its own
       synchronizer. The bound keeps the assertion within one cycle of
       the fastest clock that it reaches.
     - With test mode off the port reaches the clear pins of the
       ``tvp_reset_sync`` stages and gates the stream handshakes
       (``core_rst_n_raw`` in ``u_stream_in`` and ``u_stream_out``). The
       registers behind those gates (``u_fill_seq.input_done`` and
       ``state``, ``u_stream_out.offered``, ``entry_full``, ``data_side``
       and ``send_side``) are in their synchronous reset from the third
       core edge after the port falls to the sixth after it rises
       (interface specification, Resets), so the raw level moves their D
       pins only as the reset asserts, which the reset then overrides.
       The paths to ``s_axis_tready`` and ``m_axis_tvalid`` are not
       bounded. They are timed as stream I/O (see Port budgets).
   * - top, line 199 (every mode)
     - the same paths, hold
     - as line 198
     - Into ``fabric_clk`` and ``tck`` it is a crossing. In the core domain
       a hold miss lets a gated register of line 198 take the reset's
       value one edge early, which is the same as a reset that comes one
       cycle sooner. The paths to ``s_axis_tready`` and ``m_axis_tvalid``
       keep their hold check against the streams' minimum of 0.
   * - top, line 206 (flow)
     - from the reset ports through the outputs of every ``stage1_n`` and
       ``stage2_n``
     - The flow times the clear arcs of these flip-flops, which sign-off
       leaves out.
     - Such a path is the assertion passing through a synchronizer that it
       clears, and every register that it reaches is put in reset by the
       same assertion. The release starts on a clock edge at ``stage2_n``.
   * - top, line 217 (func, capture, bist)
     - into the first stage of every ``tvp_sync``, bounded at one core
       period: ``u_ahb_regs.u_ack_sync`` (``stat_ack``, ``cfg_wanted``,
       ``cfg_ack`` from the core), ``u_ahb_regs.u_core_end.u_req_sync``
       (``stat_req``, ``cfg_req`` from the fabric), ``u_tap.u_status_sync``
       (``bist_done``, ``bist_ack`` from the core),
       ``u_mbist.u_request_sync`` (``bist_req`` from ``tck``), and the
       copies of another domain's reset (``u_core_reset_fabric_sync``,
       ``u_core_reset_tck_sync``, ``u_fabric_reset_core_sync`` and
       ``u_trst_core_sync``)
     - First stage of a two-flop synchronizer. The bound keeps the bits of
       a word together and leaves the second stage its settling time.
     - Every path into the handshakes' pins starts in another clock
       domain (the timer's start points, run top-signoff-8), and
       ``stage1`` feeds only ``stage2``. A reset copy takes the reset
       port's assertion at any instant and its release from the same
       domain's ``stage2_n``, where a hold miss only moves the release by
       one edge.
   * - top, line 218 (func, capture, bist)
     - the same pins, hold
     - The synchronizer takes any arrival.
     - as line 217
   * - top, line 222 (func, capture, bist)
     - from ``u_ahb_regs.cfg_*`` (``cfg_req``, ``cfg_req_commit``,
       ``cfg_req_start``, ``cfg_phase``, ``cfg_threshold``, ``cfg_decay``,
       ``cfg_luma_weight``, ``cfg_depth_weight``) to ``core_clk``, bounded
       at one core period
     - Configuration payload, held from the request until its acknowledge
       returns.
     - The payload loads only at ``cfg_send``, when ``cfg_req`` and
       ``cfg_ack_sync`` are both low, in the same edge that raises
       ``cfg_req``. The core reads ``cfg_req_commit`` and ``cfg_req_start``
       only at ``cfg_accept`` (``cfg_req_sync`` high, two core edges after
       the request arrives), and ``tvp_fill_seq`` loads the rest only under
       ``take``, which needs ``cfg_offer`` from ``CFG_OFFER`` after that.
       The payload can change again only after ``cfg_ack_sync`` has fallen,
       which the core allows only after it has seen ``cfg_req`` low.
       ``cfg_req`` itself reaches only ``u_req_sync`` (line 217).
   * - top, line 223 (func, capture, bist)
     - the same paths, hold
     - as line 222
     - as line 222
   * - top, line 227 (func, capture, bist)
     - from ``u_ahb_regs.u_core_end.snap_*`` to ``fabric_clk``, bounded at
       one core period
     - Status payload, held while the fabric's request is up.
     - ``snap_*`` loads only at ``stat_capture``, in the edge that raises
       ``stat_ack``. The fabric loads ``status_*`` only when ``stat_req``
       and ``stat_ack_sync`` are high, two fabric edges later, and drops
       ``stat_req`` then. ``stat_capture`` needs ``stat_ack`` low and a new
       request, so the snapshot holds until the fabric has taken it.
   * - top, line 228 (func, capture, bist)
     - the same paths, hold
     - as line 227
     - as line 227
   * - top, line 232 (func, capture, bist)
     - from ``u_mbist.bist_fail`` to ``tck``, bounded at one core period
     - Fail bits, stable while ``bist_done`` is high.
     - ``bist_fail`` has no reset. It loads only in the edge that sets
       ``bist_done`` (``DRAIN`` with ``wait_count`` 0), so it changes next
       at the end of the next run (at least 768 cycles) and a core reset
       leaves it as it is. The TAP takes it only through ``status_fail``,
       gated by ``status_done``, which rises two ``tck`` edges after
       ``bist_done`` and falls with ``core_in_reset_tck``.
   * - top, line 233 (func, capture, bist)
     - the same paths, hold
     - as line 232
     - as line 232
   * - top, line 239 (func, capture, bist)
     - from ``jtag_trst_n`` to ``core_clk``, bounded at the TAP budget plus
       one core period
     - TRST also resets the core's end of the BIST handshake.
     - It reaches the core only at the clear pins of ``u_trst_to_core``'s
       stages, asserts asynchronously and is released by them on
       ``core_clk``. The port's own budget is on ``tck``.
   * - top, line 240 (func, capture, bist)
     - the same paths, hold
     - as line 239
     - as line 239
   * - top, line 255 (shift)
     - from every register to the D pin of each of the 32,841 cells with
       an SI pin, hold
     - ``scan_en`` selects SI at these cells while shifting, so nothing on
       their D pins is captured. All clocks are ``shift_clk`` then, and the
       functional crossings would otherwise be held to the skew between
       the trees.
     - SE reads 1 at all 32,841 in shift (first fact), and the scan shift
       bench moves every chain intact (third fact). The 25 flip-flops
       without SI and the lockup latches keep their hold checks (second
       fact). Of the 25, the seven ``stage1_n`` have D tied high, and the
       other 18 meet hold from their registers at every corner, the
       closest being ``u_core_reset_to_fabric.stage2_n`` at +21.2 ps at
       the fast corner on release 1.0's layout (run top-signoff-8), not
       read again on top-route-26.
   * - top, line 279 (func, capture, bist, flow)
     - from the other functional clocks to the SI pins of each clock's
       registers, bounded at one shift period
     - Where a chain changes domain, the flip-flop after the lockup latch
       takes its SI from another clock. That data moves only while
       shifting.
     - SE reads 0 in func, capture and bist (first fact), so no SI value is
       captured. The flow and shift mode time the same wires on
       ``shift_clk``.
   * - top, line 280 (func, capture, bist, flow)
     - the same paths, hold
     - as line 279
     - as line 279
   * - top, line 289 (flow)
     - from ``u_tap.test_mode`` to every register input, bounded at one core
       period
     - Test mode changes only through the TAP while the core is idle. The
       sign-off modes hold it by case analysis.
     - Test mode reaches only the TAP and the test-mode select of the seven
       reset synchronizers. Into ``core_clk`` and ``fabric_clk`` it is a
       crossing. Inside ``tck`` it reaches these register inputs:
       ``dr_shift[0]`` and ``jtag_tdo``, which load it only in Capture-DR,
       ``ir_shift``, ``dr_shift``, ``request_sent`` and ``bist_req`` through
       ``tck_rst``, the first stage of ``u_core_reset_tck_sync`` and the
       asynchronous clear of ``bist_req`` through
       ``u_core_reset_to_tck`` (the two synchronizers' select inputs agree
       except in the two edges after their reset rises), and its own D
       pin. The assertion
       ``test_mode_change_unseen`` in ``tb/unit/tvp_tap_tb.sv`` checks at
       every change of test mode that the TAP was not in Capture-DR and
       that ``u_tck_reset_sync``'s two inputs agreed. The bench does not
       drive ``core_rst_n``, so a change within two edges of a core reset's
       release is not covered. It can move ``core_in_reset_tck`` by those
       edges, which only shifts the edge at which ``bist_req`` may rise.
       With the case analysis lifted, all 41 such paths of release 1.0's
       layout met hold at the fast corner, the closest being the
       register's own D pin at +71.2 ps (run top-signoff-8); top-route-26
       has not been read this way.
   * - top, line 290 (flow)
     - the same paths, hold
     - as line 289
     - as line 289
   * - top, lines 315 and 319 (func, capture, bist, flow, only without
       the tile's timing views)
     - from top registers to the tiles' data inputs and from the tiles'
       outputs to top registers, bounded at 35% of the core period
     - The top's side of each tile port, until the tile has views.
     - A bound tighter than the period, not a relaxation. The tile's
       constraints give the same ports 35% as external delay, so the tile
       keeps 65% and the two add up to one core period. No hold check is
       removed. They apply in the top's synthesis, which has the tile as a
       black box, and in a flow run before the tile's views exist.
   * - tile, common file line 23 (func, capture, bist, shift)
     - ``scan_en`` held at 0, or 1 in shift (``set_case_analysis``)
     - It defines the mode, as at the top.
     - The top drives the tile's ``scan_en`` from its own port, which its
       modes hold to the same value. Every SE pin of the tile reads the
       value (first fact).
   * - tile, flow file line 15 (flow)
     - between ``core_clk`` and ``shift_clk`` on the ``core_clk`` port
       (``set_clock_groups -physically_exclusive``)
     - The chip runs the core clock or the shift clock on the port, never
       both.
     - as the top's line 28

Floorplan
---------

The die is a portrait rectangle of 1:1.6 with the short edge to the south,
where the frame warper and the fabric sit. A band along the south edge
holds the stream registers, the projection, the output registers
with the vertical fallback, the AHB registers and the TAP. A vertical spine
rises from the middle of the band to the north edge. Four tiles stack on each
side of it with their port edge facing it: the western tiles ``t0`` (south)
to ``t3`` (north) are placed R0 with their ports on the east edge, and the
eastern tiles ``t7`` (south) to ``t4`` (north) are mirrored about the
vertical axis (MY), so their ports face west. The plan first turned them
(R180), which also reverses the pin order along the edge, but the tile's
pins alternate between M4 and M6, and once the tile is flipped vertically
no offset puts both layers' pins on the top's tracks (pitches 48 and 64 nm,
offsets 12 and 16 nm): the router found no access to them. Mirrored, a tile
keeps its pins on the tracks wherever its origin stands on a 0.192 um step
in y, where the floorplan puts it. Channels between tiles are at most 12 um.

Each tile's four macros sit in the spine beside it, in two columns of two,
with their pin edge facing the tile. The bank logic (read-modify-write,
muxes, BIST compare and hold buffers) lies in a strip between the macros and
the tile's edge. The spine's middle carries the scatter broadcast north and
the output lanes south, with a register stage at least every 100 um.

Pins all sit on the south edge. From west to east: ``m_axis_tdata`` lanes 0
to 7, the fabric group (``s_axis_*`` and ``ahb_*``), ``jtag_*``, the clocks,
resets and ``scan_*`` under the spine, then lanes 8 to 15 with
``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast``. Each bus keeps its
bit order from west to east.

Tiles route on M1 to M6 and bring their supply pins out on M6. The top
routes signals up to M7; M8 and M9 carry only power.

The die's size is derived by the floorplan script from the synthesized area
and the sizes of the tile and the macro. The top's own cells are counted
with the scan swap and 30% for what placement adds (taps, ties, repair and
``scan_en`` buffers), and together with the 32 macros they must fill a set
share of the die less the tiles::

    width   = 2 margin + 2 tile width + spine
    height  = 1.6 width = 2 margin + band + 4 (tile height + channel)
    share   = (own cells + macros) / (width height - 8 tile area)

The share was 62%, the top's target, which gives the specification's
outline of at most 87,650 um2. With that outline the band was 20.25 um
tall, and the band and the spine's south end could hold either the output
stream's skid storage or the projection near the pins, never both: the one
left out went up the spine and its paths missed by about 100 ps (run
top-place-14). The share is now 57%. With the current netlist that makes
the band 29.43 um tall and the spine 117.45 um wide, and the outline
239.760 x 383.670 um (91,988 um2, top-route-31), over the outline's goal
and under release 1.0's 92,624 um2. The placed top stands at 54.4%
(top-route-31), below the target.

Since every micron of tile height takes four from the band, the outline
was tried again with a shorter, wider tile of the same area (66.15 x 77.76
um, which signs off on its own), a band of 52.65 um and a spine of 99.47
um (run top-floorplan-1). With the skid and the fallback up the spine's
33.6 um middle, the middle was 72 to 87% full and the band nearly empty.
Held in the band with the projection, the scatter broadcast's root, the
AHB registers and the gates that they feed, the output stream left the
band 42 to 70% full and the global route as congested as top-route-10's,
but the router's repair after global routing then added 18% of cell area
in buffers, ran out of room and left setup failing at tens of thousands of
endpoints. None of these floorplans reached detailed routing, so the
layout of top-route-10 is carried forward and the outline's goal stays
open.

The width is the larger of this and what the spine's contents need. The
height left over after the margins, the planned band and the four tiles is
shared by the four channels up to their limit, and any rest goes to the
band. The channels carry wires only, so their limit is their least width
(2.16 um) and the band takes the rest. For example, release 1.0's netlist has
19,767 um2 of own cells with the scan swap and growth, and the macros take
8,989 um2, so the free area must be 46,380 um2. With eight tiles of 5,225
um2 the die holds 88,184 um2, which gives a width of 234.76 um at 1:1.6,
rounded up to the site.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - tile
     - 60.48 x 86.40 um
   * - die
     - 234.79 x 375.84 um
   * - spine
     - 111.67 um
   * - band
     - 19.44 um
   * - channels
     - 2.16 um
   * - bank strip
     - 20.52 um
   * - macro columns, each side
     - 2 x 8.36 um with a 2.16 um gap
   * - spine middle
     - 32.87 um
   * - utilization
     - 61.9% of 46,440 um2

The tile's shape is the one that fills its column: four tiles of 86.4 um
stack in the height that the width sets, with the planned band and channels
of 3.24 um. The first tile, 73.7 x 70.7 um, left a spine of only 82.5 um and
channels at their 12 um limit, and the wires between the tiles and the spine
overflowed over the macro columns.

Each bank strip holds its tile's four banks, registers and gates alike. The
floorplan puts a gate into a strip when its small nets reach that strip's
registers and no unit of the band or the middle. Without that the placer
pulled the banks' gates into the middle, and every bank signal crossed the
far macro column on M6, the only horizontal layer over a macro. The input
stream's registers and the fill sequencer, whose state takes
``s_axis_tvalid`` from its pin, are held in the band under the spine,
because the input budget leaves no time for a trip up the spine. The
projection is left to the placer, which puts it at the spine's south end
beside the 13-entry skid. Each lane's two output words and their selects are held in the band under the
tiles on their lane's side, and the handshake's registers under the east
tiles, for the same reason at the outputs. The ports' buffers join the part
of the band under their pins, and so do the gates that drive the band's
cells (the output muxes and the output words' input muxes). These regions
steer global placement only and are released after it. The placer keeps
every other cell out of a region, so kept, they left the band 12 to 21%
full while repair and hold buffers crowded the spine's south end to 98%
(run top-place-14). The channels between the tiles hold no rows: they
carry wires only.

The macro columns stand on the nearest site that keeps the macros' pins at
least 18 nm from every M5 track. Where a track crossed a pin, the router
entered it by a via whose M4 patch reached the supply stripes 24 nm inside
the macro's edge, at every pin of the column (run top-route-3).

Floorplan of release 1.1
------------------------

This section is the plan for release 1.1, which has not yet signed off.
Its flow is at commit 92193c0, and its layout runs are recorded in
runs/top-land-1.rst. The repository's flow still builds release 1.0's
portrait layout (Floorplan above) until release 1.1 signs off.

Release 1.0 is portrait, and its outline stays over the 87,650 um2 goal.
At that area ten portrait floorplans failed global routing
(top-floorplan-1). Every lane's output, the scatter broadcast and the
configuration crossed the spine's south end, mostly on M3. The outline must
be a 1.6:1 rectangle with its pins on the south edge, but either side may be
the long one. Release 1.1 therefore turns the top to landscape.

The die is derived as before, from the top's own cells and the macros at
62% of the die less the tiles, at 1.6:1, but with the long edge south. With
the tile of 44.388 x 114.48 um that gives 372.82 x 233.01 um (86,870 um2).
From north to south it holds three parts:

- The eight tiles sit in one row along the north edge, R0, on a pitch of
  about 46.6 um, so the channels between them are about 2.2 um. Each tile
  has every port on its south edge, and its origin stands on a 0.432 um
  step in x, where its M3 and M5 pins meet the top's tracks. Tile ``t``
  holds rows ``2t`` and ``2t+1``, so its neighbors in the exchange are the
  tiles on either side. The lower rows' exchange pins sit at the west end
  of the edge and the upper rows' at the east end.
- The spine, 74.37 um tall, lies under the tiles. Under each tile its
  four macros stand in two rows of two: lane 0's pair (``4t`` above
  ``4t+1``) on the west side, mirrored so that its pins face east, and
  lane 1's pair (``4t+2`` above ``4t+3``) on the east side. Between them a
  column about 27 um wide holds the four banks, and it runs on up to the
  tile's edge, where a strip about 5 um tall holds the tile's port
  registers. Each macro's 210 pins on M4 face the bank column directly,
  as the near column's did in release 1.0. The backs of two neighboring
  tiles' macros face each other across the channel.
- The band runs along the south edge, 42 um tall. Each lane's last
  transport stage, its fallback registers and its output words lie in the
  band's part under its pins. The input stream, the projection, the fill
  sequencer and the output stream's control take the band under tiles 3
  and 4, so lanes 4 to 7 share tile 2's part and lanes 8 to 11 tile 5's.
  A stripe 8 um tall along the band's top is left to the cells of no part:
  the scatter bus, the AHB registers, the TAP, the BIST, port and tree
  buffers and shared gates.
- Each lane's skid storage and its first two transport stages stand in its
  own tile's bank column, which had room where the band had none
  (top-land-7). The first two transport stages can stand anywhere in the
  column, so the last hop down to the band is 53 um or more, and about
  130 um for lanes 6 to 9, whose parts of the band lie under tiles 2 and 5.
  The skid's read path now runs from the control in the middle up to the
  column and back down to the output words (up to about 344 um), which
  the plan's estimate does not yet cover.

The scatter bus's last stage serves a pair of neighboring tiles (``2p`` and
``2p+1``), fed from a western and an eastern copy of the middle stages.
Release 1.0 shared it between the two tiles that faced each other across
the portrait spine, which stand at opposite ends of the landscape row, and
its four copies then sent 792 bits across the band's middle (top-land-4).

The pins keep the order of release 1.0 with one change. West to east they
are lanes 0 to 7, then the fabric group, TAP, clocks, resets and scan, then
the output handshake (``m_axis_tvalid``, ``m_axis_tready``,
``m_axis_tlast``), then lanes 8 to 15. The handshake moves from the east
end to the middle so that the output stream's control, which drives every
lane's selects, sits in the middle of the lanes. The middle group (about
500 pins) lies under tiles 3 and 4, lanes 4 to 7 and 8 to 11 under tiles 2
and 5, a quarter of the tile's width each, and every other lane under half
of its own tile.

Estimates before hardening
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/plan_estimate.py`` compares the longest distance of each
main transfer. The portrait figures are measured on release 1.0's final
layout (positions written by ``flow/scripts/register_positions.tcl``), and
the landscape figures come from the planned boxes above. Distances are
Manhattan, between register groups (``make plan-estimate``, run
plan-estimate-3, after the changes of the layout runs below).

.. list-table::
   :header-rows: 1

   * - transfer
     - bits
     - portrait, measured (um)
     - landscape, planned (um)
   * - scatter, last stage to a bank
     - 198
     - 251
     - 104
   * - scatter, first stage to the farthest bank
     - 198
     - 298
     - 244
   * - bank read data to its tile
     - 64
     - 47
     - 63
   * - tile to its lane's output pins
     - 29
     - 354
     - 158
   * - neighbor exchange, tile to tile
     - 74
     - 118
     - 47
   * - fallback, any lane to any lane
     - 28
     - 240
     - 348
   * - output control to the skid entries
     - 13
     - 157
     - 237
   * - skid entries to the output word
     - 28
     - 315
     - 122
   * - configuration to the tile registers
     - 137
     - 327
     - 255
   * - sequencer to a bank's address
     - 16
     - 373
     - 244

Every transfer gets shorter but three. The fallback now spans the die's
width in one cycle: it leaves a register (``candidate``) and ends in one
(``column_data``) through a 16-to-1 multiplexer, so the cycle holds about
350 um of buffered wire on M4 and M6 and four levels of logic. The skid's
read path runs from the output stream's control up to the skid storage in
the tile's column and back down to the output word (design review, L11).
The bank's read data climbs the column from the lower macro row to the
tile's edge. These are the paths to watch.

The busiest cut lines carry these main transfers (bits across the cut,
counting each source once for each side that it reaches), against the
routing tracks across them after the global router's layer adjustments.
Over the macros only M5 and up are free, and over the tiles only M7, so
the upright cuts count M2 and M4 over the band and the port strip only,
and no track in the tile row:

.. list-table::
   :header-rows: 1

   * - cut line
     - bits
     - tracks
   * - landscape, upright through the middle of band and spine
     - 688
     - 3,102 (M2, M4, M6)
   * - landscape, upright between tiles 1 and 2
     - 688
     - 3,102
   * - landscape, along the band's top edge
     - 1,870
     - 17,039 (M3, M5, M7)
   * - portrait (release 1.0), across the spine at the band's top edge
     - 2,170 nets, measured on the routed layout
     - 6,387 (M3, M5, M7)

The portrait figure counts every routed net, buffers included, and the
landscape ones count the main transfers only, so the upright cuts keep
about three quarters of their tracks for the rest. The macros' own pin wires stay in
their bank column and cross no cut line.

Each tile brings 558 signal pins to its south edge, on M3 and M5 by turns,
about one pin every 80 nm. The top takes each pin straight south on the
pin's own layer into the port strip and the bank column, and the core's
M5 straps stop a micron short of the tiles, so that no strap stands on a
pin's track at the edge.

Sizes
-----

The cell counts come from the first full synthesis at the slow corner with
LVT, RVT and SLVT cells. Both levels came out far from the requirement's
estimates, and nothing was added or removed to move them.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - flip-flops
   * - fill tile (two lanes)
     - 38,000
     - 21,094
     - 3,924
   * - top, own cells
     - 28,000
     - 86,498
     - 32,862

``LANES_PER_TILE`` stays at 2, the upper end of its range, which is the
setting nearest 38,000 cells a tile. The tile is small because each lane's
filter needs only nine 4 x 11 multiplies per component and one
normalization multiply. The top is large because every flip-flop carries a
synchronous reset (ASAP7 has no scan flip-flop with an asynchronous one),
each of the 32 banks holds its read-modify-write pipeline with forwarding
(about 1,200 cells a bank), and the output keeps 24 beats of 448 bits for
the stall round trip and the restart. Both stay within the sign-off's bound of 1.5 times
the specification's cell figure.

The top's utilization is counted on the final netlist's area, and the
netlist grows well past synthesis. In release 1.0, from 78,540 synthesized
cells the top came to 130,056 in the final netlist of top-route-10 after
its ECO, and 9,124 taps and end caps stood in the layout besides (counted by name on
the final DEF of make-signoff-1):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - synthesized logic, after sizing and the scan swap
     - 76,644
     - 14,881
   * - repair buffers and rebuilt gates (slew, capacitance, long wires and
       setup)
     - 36,700
     - 3,382
   * - hold buffers
     - 11,443
     - 897
   * - ``scan_en`` buffer tree
     - 1,971
     - 203
   * - clock tree
     - 1,305
     - 266
   * - tie cells
     - 1,140
     - 50
   * - port buffers
     - 790
     - 69
   * - lockup latches
     - 63
     - 15
   * - taps and end caps (layout only)
     - 9,124
     - 266

Synthesis gave 13,184 um2 and the scan swap 2,021 um2 more. The final
netlist held 19,762 um2, 4,557 um2 (30%) over the swapped netlist: the
added cells take 4,881 um2, of which repair has 69% and hold buffers 18%,
and sizing took 324 um2 off the synthesized logic. The floorplan allows
30% for it (``TOP_GROWTH``).

Output stall
------------

When ``m_axis_tready`` stays low, the output storage at the top fills and
the sequencer pauses the right-to-left pass. The tiles are frozen for the
paused slots (``seq_stall``), so the storage only has to hold what is
already past the tiles when the pause reaches them. The round trip is 11
cycles: the stall register, the sequencer, the registers of ``seq_stall``
to the tiles, the freeze, then the results in the tile's output register,
the three transport stages and the fallback's two stages.

The same round trip passes between the fall of the stall and the first
result of the restarted pass, so the stall must fall while a round trip of
beats is still held. The storage therefore counts credits: the beats held,
the beat arriving, and the results still to come, which are at most the
cycles of the last 11 in which the stall was low (a shift line and a
count). The stall rises once these reach 14, the round trip plus the two
beats held and the one arriving with ``m_axis_tready`` high, so a stream
that is never held back never stalls, and no more than 14 beats are ever
held. After a long stall nothing is in flight, 14 beats are held, and the
stall falls as soon as one is sent. The 13 still held then last through
the round trip until the restarted pass arrives, so a stall of the output
costs exactly its own length and the output has no gap after it. The skid
takes the beats that the two output entries do not, 12, plus one entry of
margin: 13 entries a lane. Counting the beats held alone would need a
level of 14 with a round trip on top, 24 entries. Without the freeze the
skid would also have had to cover the tile's 13-cycle pipeline.

For example, with ``m_axis_tready`` low for 5 cycles at output beat 100,
the stall rises in the first of them, the pass pauses for about 5 slots,
and column 0 comes exactly 5 cycles later than without the stall. In the
top's RTL simulation this held for stalls of 1 to 30 cycles at output
beats 5 to 254.

Scan
----

Chains are at most 600 flip-flops and the tester shifts one length at both
levels. The tile's 3,924 flip-flops make 7 chains of about 560, and the
top's 32,841 scan flip-flops make 58 chains of about 566, so
``SCAN_CHAINS_TILE`` is 7 and ``SCAN_CHAINS_TOP_OWN`` 58, and the top has
114 scan inputs and outputs. The top's own chains take ports 0 to 57, and
chain ``c`` of tile ``t`` takes ``scan_in[58 + 7t + c]`` and
``scan_out[58 + 7t + c]``. Each tile chain ends in a lockup latch at its scan-out port, and a top chain
that changes clock domain has one at the change. The TAP's state machine,
instruction register, ``TEST_MODE``, ``MBIST_CTRL`` and ``jtag_tdo``
registers and the reset synchronizers' flip-flops stay out of the chains.

Power
-----

Bumps sit on a 50 um array over the whole die, VDD and VSS alternating in
both directions, so each net has 20 of the 40 bumps (5 columns of 8, centred
on the 247.32 x 395.82 um die). Under them M9 and M8 form a mesh of both
nets: 2 um straps, 1 um apart, so each net has a 2 um strap every 6 um on
both layers. That is the widest strap the kit allows (2 um) with its 1 um
spacing to a long neighbour, and a 16 um bump pad lands on two or three
straps of its own net. M7 straps (0.544 um, one pair every 10.8 um) land on
the tiles' M6 straps and feed the top's M5 and M6 straps and M1 and M2
rails. Over the spine a 0.288 um M7 strap stands halfway between each two
of them. The top's M5 straps come in pairs every 2.7 um, because the
current of a cell runs along its rail to the nearest M5 strap of its net,
and the macros get M5 straps across their M4 supply pins. The M6 pairs
stand every 5.4 um, and every 2.7 um over the spine's top 35 um, where
the row ends beside the macro columns lie farthest from the VSS bumps
(run top-grid-2). That second M6 set is added once the clock tree is
built, because any change to the floorplan's grid moves the placement and
with it the band's output paths (runs top-route-12 to -16).
Sign-off feeds each net at points on its M9 straps under each bump pad, which
``make bump-sources`` derives from the floorplan.

The static drop limit of 3% at 1.25 times the power of the fill phase is
shared between the levels, whose drops add: 1.6% at the top and 0.8% in a
tile, both at 1.0 times that power, since the drop scales with the current
((1.6 + 0.8) x 1.25 = 3.0). The power is taken over the fill phase alone,
between the workload's ``fill_start_ns`` and ``fill_end_ns`` figures, because
the projection phase leaves the tiles idle and would dilute their current.
Each macro counts 1.6 mW.

Tahoma-TVP test modes
=====================

Tahoma-TVP is built for full scan and memory BIST, both reached through its
IEEE 1149.1 TAP, which stands in the chip's daisy chain behind the chip's
TAP. All but 25 of the block's flip-flops sit in 114 scan chains that shift
at 200 MHz. The 32 register-file macros are not scanned. A March C-
controller tests them at the core clock, and the TAP starts it and reads
its result. This note gives the chip's test team what it needs to drive
the block in each mode. The Tahoma-TVP integration notes give the ports,
clocks and resets. Figures that depend on the layout name the run that
they come from.

Test access port
----------------

The instruction register has 4 bits and captures ``0001``.
Test-Logic-Reset loads ``IDCODE``. Every register shifts least significant
bit first, so TDI enters at the top bit and bit 0 leaves on TDO first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - bits
     - Capture-DR loads
     - Update-DR does
   * - ``IDCODE``
     - ``0001``
     - identification
     - 32
     - ``32'h1074_A0C7``
     - nothing
   * - ``TEST_MODE``
     - ``0010``
     - ``TEST_MODE``
     - 1
     - the current test mode
     - loads test mode from the shifted bit
   * - ``MBIST_CTRL``
     - ``0011``
     - ``MBIST_CTRL``
     - 1
     - 1 while a BIST request waits for the core
     - a 1 requests a BIST run, a 0 does nothing
   * - ``MBIST_STATUS``
     - ``0100``
     - ``MBIST_STATUS``
     - 34
     - done, pass and fail bits
     - nothing
   * - ``BYPASS``
     - ``1111`` and every other code
     - bypass
     - 1
     - 0
     - nothing

``jtag_tdo`` is launched on the rising edge of ``jtag_tck`` and is 0
outside Shift-DR and Shift-IR. The chip's TAP multiplexer retimes it to the
falling edge at the chip's TDO pin, so at the pin the block behaves as a
standard TAP. The state machine, the instruction register, ``TEST_MODE``,
``MBIST_CTRL`` and the TDO register are reset straight from
``jtag_trst_n`` and are not scanned.

Test registers
--------------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``TEST_MODE``
     - [0]
     - test mode
     - 0, by TRST or Test-Logic-Reset
     - 1 passes the port resets straight to the registers, bypassing
       their synchronizers, so that scan controls them (1 in shift and
       capture, 0 in functional operation and BIST)
   * - ``MBIST_CTRL``
     - [0]
     - request
     - 0, by TRST or Test-Logic-Reset
     - set by writing 1, cleared when the core takes the request
   * - ``MBIST_STATUS``
     - [0]
     - ``done``
     - 0
     - the last requested run has finished
   * -
     - [1]
     - ``pass``
     - 0
     - ``done`` is 1 and no fail bit is set
   * -
     - [33:2]
     - fail bits
     - 0
     - bit ``m + 2`` is set when macro ``m`` failed, and all read 0
       while ``done`` is 0

``MBIST_STATUS`` is captured, not stored in the TAP. ``done`` stays 1
until the core takes the next BIST request or is reset. The fail bits
change only when a run ends and are kept through a core reset, but they
read 0 while ``done`` is 0. Macro ``m`` holds
words of row ``m div 2`` for the columns of parity ``m mod 2``, sits in
the spine beside tile ``m div 4``, and is the instance
``g_bank[m].u_bank.u_ram.u_macro``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``TEST_MODE``
     - ``scan_en``
     - ``core_clk``
     - ``fabric_clk``
     - ``jtag_tck``
   * - functional
     - 0
     - 0
     - 1.47 GHz
     - 400 MHz
     - 50 MHz
   * - shift
     - 1
     - 1
     - 200 MHz shift clock
     - the same shift clock
     - the same shift clock
   * - capture
     - 1
     - 0
     - pulses 0.680 ns apart
     - pulses 2.5 ns apart
     - pulses 20 ns apart
   * - BIST
     - 0
     - 0
     - 1.47 GHz
     - 400 MHz
     - 50 MHz

Sign-off times each mode with its own constraints at the slow and fast
corners. The block has no clock mux, so the chip's clock selection at the
three ports decides the mode's clocks.

Test mode is set through the TAP while ``jtag_tck`` still runs at its own
50 MHz. We pulse ``jtag_trst_n`` low for at least 64 ns, load ``0010``
into the instruction register, shift a 1 into ``TEST_MODE`` and pass
Update-DR, then return to Run-Test/Idle and keep ``jtag_tms`` low. Test
mode holds from the rising edge that leaves Update-DR for as long as TMS
stays low and TRST high, through any number of shift and capture cycles.
To leave, the chip returns the functional clocks and asserts
``jtag_trst_n``, which clears ``TEST_MODE``. Scan leaves every register
with pattern data, so ``core_rst_n`` and ``fabric_rst_n`` must then be
asserted for their minimum lengths (64 ns and 16 ns) before the block is
used.

Scan chains
-----------

Chains are stitched by placement, so their lengths and the places of the
lockup latches come from the layout. The figures below are those of
top-route-26 and tile-route-7. The scan chain definitions in the hand-off
list every chain's cells in order.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flip-flops a chain
     - clock domains
     - lockup latches
   * - top's own, 0 to 57
     - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 57
     - 566 to 571
     - ``core_clk``, and in the chains that pass the AHB registers and
       the TAP also ``fabric_clk`` or ``tck`` (the scan chain definitions
       give each cell's clock)
     - one before each ``scan_out``, and 23 inside chains at the domain
       changes
   * - tile ``t`` (0 to 7), chain ``c`` (0 to 6)
     - ``scan_in[58 + 7t + c]``, ``scan_out[58 + 7t + c]``
     - 560 or 561
     - ``core_clk``
     - one before each of the tile's scan outputs

That makes 114 chains with 64,233 flip-flops, and the longest has 571. A
full load therefore takes 571 shift cycles (2.86 us at 200 MHz), and the
unload of one pattern overlaps the load of the next. The 25 flip-flops
outside the chains are the TAP's state (4), instruction (4), ``TEST_MODE``,
``MBIST_CTRL`` and TDO registers and the 14 stages of the seven reset
synchronizers.

The scan flip-flops (``SDFH``) have only a QN output, so every flip-flop
inverts its chain's data and a chain with an odd count delivers the
complement. The lockup latches are ``DLL`` latches, open while their clock
is low, and do not invert. In shift cycle ``n`` the output of a chain of
``L`` flip-flops, read just before the rising edge that ends the cycle, is
the bit applied to its ``scan_in`` in cycle ``n - L``, inverted when ``L``
is odd.

Shift timing
~~~~~~~~~~~~

The shift clock runs at 200 MHz (5 ns) on all three clock ports. The
scan inputs are timed at 40% of the period and the scan outputs at 20%:

- ``scan_in`` and ``scan_en`` may change up to 2.0 ns after a rising edge,
  and must then hold until the next rising edge.
- ``scan_out`` changes after the falling edge, once the last latch opens,
  and is valid from 4.0 ns after a rising edge up to the next one. The
  tester strobes it there.

In shift mode the top has +723.6 ps of setup slack at the slow corner and
+5.0 ps of hold at the fast corner (top-signoff-26, after the ECO). The tile has
+430.8 ps and +8.8 ps (tile-signoff-17). The clock gates take
``scan_en`` as their test enable, so every gated clock runs while
shifting.

Sign-off times the shift clock as one source that reaches the three clock
ports at the same instant. The chains cross from one port's tree to
another's only through a lockup latch, at the 23 crossings inside the
chains (``core_clk`` to ``fabric_clk``, and in some chains also
``fabric_clk`` to ``jtag_tck``; the scan chain definitions list them). The latch passes its data while its clock
is low, so the flip-flop after it has about half a shift period of margin
either way. We timed the flat design in shift mode with each port moved
early and late against the other two, and with the three spread apart in
every order, and searched for the largest offset at which setup at the
slow corner and hold at the fast corner still pass between registers,
with the mode's uncertainty. The search stops at 2.5 ns, half the shift
period. On top-route-29 after its ECO (run top-checks-15) it gave these
offsets. It has not been run on top-route-31, the present layout:

.. list-table::
   :header-rows: 1

   * - port moved
     - late, setup
     - late, hold
     - early, setup
     - early, hold
   * - ``core_clk``
     - 2.113 ns
     - 2.5 ns or more
     - 2.5 ns or more
     - 2.5 ns or more
   * - ``fabric_clk``
     - 1.907 ns
     - 2.5 ns or more
     - 2.113 ns
     - 2.5 ns or more
   * - ``jtag_tck``
     - 2.5 ns or more
     - 2.5 ns or more
     - 1.907 ns
     - 2.5 ns or more

The closest crossing is the one from ``fabric_clk`` to ``jtag_tck`` in
chain 33, from the lockup latch ``scan_lockup_33_18`` to
``u_tap.dr_shift[1]``, which misses setup once ``fabric_clk`` runs more
than 1.907 ns behind ``jtag_tck``. Next comes the crossing from
``core_clk`` to ``fabric_clk`` in chain 42 (``scan_lockup_42_24`` to the
first stage of ``u_core_reset_fabric_sync``, 2.113 ns). With the three
ports spread apart, the weakest order gives the same 1.907 ns. Hold
between registers is never the limit up to 2.5 ns. On the earlier layout
(top-route-27, run top-checks-14) the closest crossing tolerated 1.810 ns,
and on release 1.0's layout (top-route-16, run top-shift-skew-1) 1.998 ns.

The chip must keep the three clock ports within 1.0 ns of each other while
shifting. That is about half of what the closest crossing tolerates.
``make checks-shift-skew`` fails on a layout that tolerates less between
registers.

The scan ports' budgets refer to the ``core_clk`` tree, so moving
``fabric_clk`` or ``jtag_tck`` also moves the scan outputs whose last
latch sits on those trees against the tester's strobe. ``scan_out[32]``,
whose last latch is on ``jtag_tck``, keeps its setup only until
``core_clk`` runs 0.931 ns ahead of ``jtag_tck`` (or ``jtag_tck`` 0.931 ns
behind), ``scan_out[20]`` until ``fabric_clk`` runs 1.404 ns behind, and
every scan output keeps its hold up to 2.445 ns (top-checks-15). The first
of these is 69 ps less than the 1.0 ns that the chip keeps, so with
``jtag_tck`` a full 1.0 ns behind ``core_clk`` the tester would strobe
``scan_out[32]`` too early. This is an open weakness of the layout: the
check judges paths between registers and prints the scan ports without
judging them, so it passes. On the earlier layout the same output kept
1.010 ns (top-checks-14). The tester can avoid it by keeping ``jtag_tck``
within 0.93 ns behind ``core_clk``, or by strobing the outputs later.

While shifting, the tester must hold these still:

.. list-table::
   :header-rows: 1

   * - port
     - value
     - reason
   * - ``scan_en``
     - 1
     - selects the scan input of every flip-flop
   * - ``jtag_tms``
     - 0
     - the shift clock on ``jtag_tck`` clocks the TAP, which must stay
       in Run-Test/Idle to keep ``TEST_MODE``
   * - ``jtag_trst_n``
     - 1
     - TRST clears ``TEST_MODE``
   * - ``core_rst_n``, ``fabric_rst_n``
     - 1
     - they reach the registers without synchronizers in test mode
   * - other inputs
     - any constant
     - not read by the chains

The scan shift simulation of the final netlists held the resets at 1 and
every other functional input at 0, and only that case has been run.

At-speed capture
----------------

Capture uses the functional clocks at their own periods, with
``TEST_MODE`` at 1 and ``scan_en`` at 0. Sign-off times this mode at
0.680 ns, 2.5 ns and 20 ns. After its ECO the top meets hold with +6.2 ps
at the fast corner. Setup misses by 42.8 ps at the slow corner on the
projection's first stage and the skid's reads, and on the core reset's
port paths, both listed misses of every mode but shift (top-signoff-26).
The tile meets +15.1 ps and +8.8 ps (tile-signoff-19). A pattern runs as
follows:

#. After the last shift edge, ``scan_en`` falls within 2.0 ns. Because
   ``scan_en`` is timed only against the shift clock, no clock port may
   pulse again until one shift period after that edge.
#. The chip switches the clock ports to their functional clocks and gives
   the launch and capture pulses of one domain at that domain's period,
   for example two ``core_clk`` edges 0.680 ns apart.
#. The chip returns the ports to the shift clock. ``scan_en`` rises at
   least 3.0 ns before the first shift edge, and the unload begins.

The three functional clocks have no timed relation in capture, just as in
functional operation, so a pattern must not rely on a path from one
domain to another at speed. It pulses one domain at a time, or masks the
registers that take data across. ``jtag_tms`` stays low, ``jtag_trst_n``
high, and ``scan_in`` and the port resets keep their values from before
the first pulse until after the last. Each clock gate passes or blocks its
clock by its functional enable while ``scan_en`` is 0, so the pattern
generator must model the kit's ``ICGx1`` cells. Every macro pin is driven
by a register through at most a three-way mux, and the read data goes
straight into registers, so a pattern generator can treat the macros as
black boxes.

Memory BIST
-----------

The controller runs March C- on all 32 macros at once at the core clock:
w0 up; r0, w1 up; r1, w0 up; r0, w1 down; r1, w0 down; r0, with all-zero
and all-one words. Each bank compares its own read data and keeps a
sticky fail bit. The write of an address follows its read by one cycle,
so each element takes 128 cycles.

A run is made as follows, in the functional mode with ``core_rst_n`` and
``jtag_trst_n`` high. The core need not have been started.

#. Load ``0011`` (``MBIST_CTRL``), shift a 1 into the data register and
   pass Update-DR.
#. Stay in Run-Test/Idle for at least 32 TCK cycles, or poll ``done``.
   The 32 cycles hold when no tile is on its way to the output. Otherwise
   the run waits for that tile's last beat, so ``done`` must be polled.
#. Load ``0100`` (``MBIST_STATUS``) and shift out its 34 bits.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
     - TCK cycles
   * - request to the core: one TCK edge, the core's two-flop
       synchronizer and the taking edge
     - 32 or 33
     -
   * - run: 4 to start, 6 elements of 128, 5 gaps of 4, 11 to drain
     - 803 (546 ns)
     -
   * - ``done`` through the TAP's two-flop synchronizer
     -
     - 2
   * - Update-DR to ``done`` visible at Capture-DR
     - about 836
     - 31
   * - bank clear after the run
     - 129
     -

The core cycles of the run follow from the controller's constants and do
not depend on the layout. They scale with the core clock's period. A
short simulation of the top's RTL with the core clock at 0.680 ns and TCK
at 20 ns gave exactly these counts, with ``done`` visible 31 TCK edges
after the edge that leaves Update-DR, so the wait of 32 TCK cycles in
step 2 leaves one cycle over.

.. list-table::
   :header-rows: 1

   * - outcome
     - ``MBIST_STATUS``
   * - no run yet, or a run in progress
     - ``34'h0_0000_0000``
   * - every macro passes
     - ``34'h0_0000_0003``
   * - macro 5 fails
     - ``34'h0_0000_0081``
   * - every macro fails
     - ``34'h3_FFFF_FFFD``

The same simulation gave the pass value with the macro model, the value
of every macro failing with a model whose read bit 17 is stuck at 0
(``tests/cases/bist_stuck_regfile.sv``), and the value for macro 5 with
that fault in macro 5 alone. ``MBIST_CTRL`` captured 0 after each run.

A BIST request stops the input at once, and ``s_axis_tready`` stays low
until the banks have been cleared after the run. A frame tile that has not
finished its left-to-right pass is abandoned. A tile past that point is
sent whole first, with every beat and ``m_axis_tlast``, so the run waits as
long as the warper holds ``m_axis_tready`` low, and begins at the second
core edge after the edge that accepts the tile's last beat. With the output
idle the run begins as the request is taken, as in the table above. The
core then returns to where it was before a tile, and runs again if it had
been started. A request that
waits through a core reset runs once after it. TRST or Test-Logic-Reset
drops a request that the core has not taken, and a run already taken
finishes.

What has been run
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - scan shift through all 114 chains of the final netlists, with
       ``TEST_MODE`` set through the TAP and checked in every shift cycle
     - 71,469 bits compared, no mismatch
     - top-checks-15
   * - BIST through the TAP on both levels' final netlists (the
       testbench's ``tap`` run)
     - passes (top-checks-15); fails as expected with the
       stuck macro model (top-checks-10, release 1.0)
     - top-checks-15
   * - TAP instructions, ``TEST_MODE`` and BIST requests on the RTL,
       with resets swept over the BIST handshake
     - pass
     - testbench runs ``tap``, ``reset_tap`` and ``reset_core``
   * - the same reset sweeps in every core cycle of the BIST request and
       done transfers (``+bist_sweep=full``), the request's cycle 0 included
     - pass
     - top-sweep-3
   * - BIST run time and ``MBIST_STATUS`` values on the RTL
     - as above
     - the short simulation described in Memory BIST
   * - shift-mode setup and hold of the flat final netlists with the
       clock ports moved apart
     - 1.907 ns tolerated between registers, 0.931 ns at ``scan_out[32]``
       (not judged, an open weakness), see Shift timing (1.998 ns
       between registers on release 1.0's layout, top-shift-skew-1)
     - top-checks-15

No scan pattern has been generated and no capture has been simulated, so
there is no fault coverage figure yet. The skew between the three clock
ports in shift mode has been timed but not simulated.

Tahoma-TVP integration notes
============================

Tahoma-TVP is the temporal vector projection unit of the display processor.
It takes source-block vectors on a 160-bit AXI4-Stream from the fabric,
builds the vector field of one 256 x 16 block frame tile in 32 register-file
macros, and sends the smoothed field to the frame warper on a 448-bit
AXI4-Stream. It is delivered as one hardened ASAP7 block, ``tahoma_tvp``,
which holds eight placed copies of the hardened fill tile ``tvp_fill_tile``.
The chip sees only the top. The tile's views are handed over as well,
because the top's netlist and parasitics refer to it.

The block is not signed off. The tile passes its whole sign-off run
(tile-signoff-19). The top is laid out in run top-route-31 and repaired by
the ECO stage (top-eco-31). Its whole sign-off run (top-signoff-26) leaves
setup open on the projection's first stage and the skid's reads (-42.8 ps
at the slow corner), and on the core reset's paths to the stream
handshakes, besides sign-off's own static drop, which counts each macro
at about six times the specification's power, and the die-area goal (see
Open items). Every layout figure on this page names the run that it comes
from; figures named by top-route-29 come from the layout before the
TAP's request copy and have not been read again on top-route-31.

Outline
-------

The block is a portrait rectangle of 1:1.6 with every signal pin on its
short south edge, where the warper and the fabric sit. A band along the
south edge holds the stream registers, the projection, the output stage,
the AHB registers and the TAP. A spine rises from the middle of the band to
the north edge and carries the 32 macros and their bank logic. Four tiles
stand on each side of the spine with their pin edge facing it. The western
tiles ``t0`` (south) to ``t3`` are placed R0, and the eastern tiles ``t7``
(south) to ``t4`` are mirrored (MY). The Tahoma-TVP design plan, section
Floorplan, derives these sizes.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - run
   * - die
     - 247.32 x 395.82 um (97,894 um2)
     - top-route-26
   * - fill tile
     - 60.05 x 85.86 um, pins on the east edge (M4 and M6), supply pins on M6
     - tile-route-7
   * - tiles' lower-left corners
     - x = 1.08 um (west) and 186.19 um (east, mirrored),
       y = 44.93, 132.86, 220.99 and 308.93 um
     - top-route-26
   * - spine, band, channels
     - 125.06 um wide, 41.58 um tall, 2.16 um
     - top-route-26

The 941 signal pins sit on M5 on the south edge, 0.24 um apart. Each bus
keeps its bit order from west to east. In top-route-26 the groups lie as
follows (x of the first and last pin):

.. list-table::
   :header-rows: 1

   * - group
     - x
   * - ``m_axis_tdata[223:0]`` (lanes 0 to 7)
     - 4.38 to 57.90 um
   * - ``s_axis_*``, then ``ahb_*``
     - 65.00 to 125.24 um
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tck``, ``jtag_trst_n``
     - 125.48 to 126.44 um
   * - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - 126.68 to 127.40 um
   * - ``scan_en``, ``scan_in[113:0]``, ``scan_out[113:0]``
     - 127.64 to 182.36 um
   * - ``m_axis_tdata[447:224]`` (lanes 8 to 15)
     - 189.08 to 242.60 um
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 242.84 to 243.32 um

The top routes signals up to M7. M8 and M9 carry only power, and the
supply pins are the M9 straps (see Supply).

Ports and budgets
-----------------

The Tahoma-TVP interface specification, section Top-level ports, gives the
function of every port. Here we give the timing that the chip must meet at
them. A budget is the time that the chip may take outside the block,
counted from the mean arrival of the clock at the block's registers. An
input may arrive up to that long after the clock edge, and an output may
be needed that long before the next edge. Every minimum is 0. The
constraints assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on
each output.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func, capture, bist
     - shift
   * - input stream
     - ``s_axis_tdata[159:0]``, ``s_axis_tvalid``, ``s_axis_tlast`` in,
       ``s_axis_tready`` out
     - ``core_clk``
     - 306 ps each way
     - 2.0 ns each way
   * - output stream
     - ``m_axis_tdata[447:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` out,
       ``m_axis_tready`` in
     - ``core_clk``
     - 272 ps each way
     - 2.0 ns each way
   * - control
     - ``ahb_hsel``, ``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in,
       ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp`` out
     - ``fabric_clk``
     - 1.25 ns each way
     - 2.0 ns each way
   * - test access
     - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n`` in, ``jtag_tdo`` out
     - ``tck``
     - 10 ns each way
     - 2.0 ns each way
   * - scan enable and scan inputs
     - ``scan_en``, ``scan_in[113:0]``
     - ``shift_clk``
     - ``scan_en`` held at 0, ``scan_in`` held still
     - 2.0 ns
   * - scan outputs
     - ``scan_out[113:0]``
     - ``shift_clk``
     - not read
     - 1.0 ns
   * - core reset
     - ``core_rst_n`` in
     - ``core_clk``
     - 272 ps
     - 2.0 ns
   * - fabric reset
     - ``fabric_rst_n`` in
     - none
     - asynchronous
     - asynchronous
   * - clocks
     - ``core_clk``, ``fabric_clk``, ``jtag_tck``
     -
     - see Clocks
     - one shift clock on all three

In shift mode every port is timed against the shift clock at 40% of its
period. The scan outputs get 20%, because every chain ends in a lockup
latch that opens on the falling edge, and the north tiles' chains cross up
to 300 um of the spine to the pins. ``jtag_trst_n`` has the TAP's 10 ns
budget against ``tck``, because the chip's TAP controller releases it in
step with TMS.

``core_rst_n`` must be driven from a ``core_clk`` register of the chip's
reset controller, so that it is asserted and released in step with
``core_clk``. It forces ``s_axis_tready`` and ``m_axis_tvalid`` low through
logic, with no register, so neither stream transfers at the first
``core_clk`` edge at which the reset is low. These two paths run from pin to
pin within one cycle, and they are timed with the core reset's budget
above and the streams' output budgets. They do not fit inside the top
(see Open items). ``ahb_hreadyout`` is tied high and
``ahb_hresp`` low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
     - mean insertion to the registers, slow and fast corner
   * - ``core_clk``
     - ``core_clk``
     - 0.680 ns (1.47 GHz)
     - func, capture, bist
     - 401 ps and 247 ps
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - func, capture, bist
     - 244 ps and 143 ps
   * - ``tck``
     - ``jtag_tck``
     - 20 ns (50 MHz)
     - func, capture, bist
     - 212 ps and 141 ps
   * - ``shift_clk``
     - all three clock ports
     - 5.0 ns (200 MHz)
     - shift
     - 398 ps and 245 ps

The insertion figures are sign-off's mean clock arrival at the top's
registers in top-signoff-14, on the earlier layout (top-route-27). On
top-route-31 after its ECO, sign-off's clocks check gives the mean arrival
at the port registers alone: ``core_clk`` 387 ps and 237 ps,
``fabric_clk`` 207 ps and 119 ps, ``tck`` 191 ps and 118 ps, and
``shift_clk`` 383 ps and 235 ps (top-signoff-26). The Liberty views carry
the insertion in their arcs.
In the tile, ``core_clk`` arrives 184 ps and 110 ps after the tile's pin
(tile-signoff-17).

The three functional clocks are asynchronous to each other and may run in
any phase. The core clock's period must not exceed the fabric clock's.
After a core reset the fabric end holds the configuration request low for
only three fabric cycles, while the core end must first see it low, so
with a core period above about 1.48 fabric periods the configuration
handshake never completes and ``s_axis_tready`` never rises. Every
crossing has the core domain on one side. Configuration
and status cross between ``fabric_clk`` and ``core_clk``, and the BIST
request, done and fail bits between ``tck`` and ``core_clk``. Each request
and acknowledge passes a two-flop synchronizer, and each payload is held
stable while its request is up. Setup uncertainty is 20 ps and hold
uncertainty 8 ps in every mode, with 5% on-chip variation at each
corner.

Shift clock
~~~~~~~~~~~

While scan chains shift, the chip drives ``core_clk``, ``fabric_clk`` and
``jtag_tck`` from one 200 MHz shift clock. The block has no clock mux of
its own, so the selection between the functional clocks and the shift
clock is the chip's, at each of the three ports. Sign-off times
``shift_clk`` as one clock that reaches the three ports at the same
instant, so the chip should feed them from one point with matched delays.
The skew that the chip must hold between the three ports while shifting
is given in the Tahoma-TVP test modes note (Shift timing).

``jtag_tck`` carries the shift clock too, so the TAP's state machine sees
every shift edge. The chip must hold ``jtag_tms`` low and ``jtag_trst_n``
high meanwhile, which keeps the TAP in Run-Test/Idle and ``TEST_MODE``
set. The Tahoma-TVP test modes note gives the sequence.

Resets
------

The chip asserts and releases ``core_rst_n`` on a ``core_clk`` edge (see
Ports and budgets), and may assert ``fabric_rst_n`` and ``jtag_trst_n`` at
any instant. Inside the block each domain that a reset reaches takes it
through a two-flop synchronizer on its own clock, which passes the
assertion at once and the release on that clock. The fabric and TAP
domains take the core reset, and the core domain takes the fabric reset
and TRST, through a further two-flop copy on their own clock, so that all
the domain's registers see the assertion at the same edge. The TAP's state machine,
instruction register, ``TEST_MODE``, ``MBIST_CTRL`` and TDO register take
``jtag_trst_n`` directly, for both assertion and release. The minimum low
times are those of the Tahoma-TVP interface specification, section
Resets. Each covers three cycles of the slowest clock that the reset must
reach.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - first access after release
   * - ``core_rst_n``
     - 64 ns
     - the core domain with its counts and any tile in progress, the core's
       end of every handshake, and through their own synchronizers the
       fabric's and the TAP's ends of the handshakes with the core
     - core registers run from the sixth rising ``core_clk`` edge, and
       the core then asks for and loads the configuration, clears the
       banks (128 cycles) and waits for ``START``; ``s_axis_tready``
       rises only after all three
   * - ``fabric_rst_n``
     - 16 ns
     - the AHB registers, which return to their reset values, any pending
       ``COMMIT`` or ``START``, and both ends of the configuration
       handshake
     - the AHB address phase sampled at the third rising ``fabric_clk``
       edge
   * - ``jtag_trst_n``
     - 64 ns
     - the TAP with ``TEST_MODE`` and ``MBIST_CTRL``, and both ends of the
       BIST handshake (a BIST run that the core has taken still
       finishes)
     - TMS sampled at the first rising ``jtag_tck`` edge

A reset of one domain leaves the others running. During a core reset the
AHB registers keep their contents and accept writes, and a pending
``COMMIT`` or ``START`` is sent once the core is out of reset. The chip
must assert ``jtag_trst_n`` at power-up, because the TAP has no reset of
its own and ``TEST_MODE`` would otherwise come up unknown. In test mode
the synchronizers are bypassed and the port resets reach the registers
straight, so that scan controls them.

Supply
------

Bumps sit on a 50 um array over the whole die, VDD and VSS alternating in
both directions. In top-route-26 the array has 5 columns of 8 rows centred
on the die (20 bumps a net), with the first VDD bump at (23.7, 22.9) um.
Under them M9 and M8 form a mesh of both nets, 2 um straps 1 um apart, so
that each net has a strap every 6 um on both layers. The M9 straps (41 a
net in top-route-26) are the block's supply pins. M7 straps (0.544 um, a pair every
10.8 um) land on the tiles' M6 straps and feed the top's M5 and M6 straps
and its M1 and M2 rails, and over the spine a 0.288 um M7 strap stands
halfway between each two pairs. The top's M5 pairs stand every 2.7 um and
its M6 pairs every 5.4 um, and every 2.7 um over the spine's top 35 um,
where the row ends beside the macro columns lie farthest from the VSS
bumps. The macros get M5 straps across their M4
supply pins. A tile routes M1 to M6 only, with VDD and VSS straps on M5
and M6 every 5.4 um, and its M6 straps are its supply pins.

The specification limits the static drop to 3% at 1.25 times the power of
the fill-and-smoothing phase. Because the drops of the two levels add, the
plan shares the limit as 1.6% at the top and 0.8% in a tile, each at 1.0
times that power, since (1.6 + 0.8) x 1.25 = 3.0. The power is taken over
the fill phase of the testbench's workload on dense random vectors, with
each macro counted at 1.6 mW.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - figure
     - how it was obtained
     - run
   * - fill tile
     - 0.8%
     - 0.34% (2.4 mV)
     - sign-off's static analysis of the tile alone, fed at its M6
       supply pins, at 12.18 mW over the workload's fill phase
     - tile-signoff-17
   * - top
     - 1.6%
     - 2.44% on VDD (17.1 mV), 2.58% on VSS (18.0 mV)
     - sign-off's static analysis of the top, fed at points on the M9
       straps under each 16 um bump pad and counting each tile at its
       own power, with each macro at about 9.7 mW
     - top-signoff-21
   * - top, at 1.6 mW a macro
     - 1.6%
     - 1.47% on VDD (10.29 mV), 1.20% on VSS (8.41 mV) on top-route-29
       after its ECO; 1.41% and 1.25% on top-route-27 (top-checks-14),
       1.44% and 1.51% on release 1.0's layout (top-checks-12)
     - the project's check ``make checks-ir``: the router's static
       analysis of the final database at 1.6 mW a macro, with sign-off's
       instance powers for every other cell
     - top-checks-15

Sign-off takes 0.7 V as the supply for its percentages. It adds the
specification's 1.6 mW a macro to the power of the macro's own Liberty
view (about 7.95 mW at 1.47 GHz), so its top figure counts each macro at
about 9.7 mW. On release 1.0's layout, with the tile's 0.34%, the
project's estimate gave 2.23% and 2.30% at 1.25 times the power, within
the 3% limit. On top-route-29 after its ECO the estimate gives 2.27% and
1.92% at 1.25 times (top-checks-15), and sign-off's figure would give
about 3.5% and 3.6%.

Test access
-----------

The block's TAP follows IEEE 1149.1 and stands in the chip's daisy chain
behind the chip's own TAP. The chip's TAP controller drives ``jtag_tck``,
``jtag_tms`` and ``jtag_trst_n``, feeds ``jtag_tdi`` from the previous
device in the chain, and takes ``jtag_tdo`` into its TAP multiplexer,
which retimes it to the falling edge at the chip's TDO pin.

.. list-table::
   :header-rows: 1

   * - property
     - value
   * - instruction register
     - 4 bits, captures ``0001``, holds ``IDCODE`` after Test-Logic-Reset
   * - ``IDCODE``
     - ``32'h1074_A0C7``
   * - ``BYPASS``
     - 1 bit, captures 0, selected by ``1111`` and every unused code
   * - TDO
     - launched on the rising edge of ``jtag_tck`` with the bit that a
       standard TAP shows after the next falling edge, 0 outside Shift-DR
       and Shift-IR (never high impedance)
   * - TDO budget
     - 10 ns, counted against the next rising edge, so the chip's
       falling-edge retiming register sees it
   * - TRST
     - asserted and released straight, the release timed as recovery and
       removal against ``tck``

For a chain scan, the chip's tester counts this TAP as 4 instruction bits
and, in ``BYPASS``, 1 data bit. Test-Logic-Reset, which five TCK edges
with TMS high reach from any state, clears ``TEST_MODE`` and a waiting
BIST request. The Tahoma-TVP test modes note gives the instructions, the
test registers and the test sequences.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the final layout
(after the ECO where one ran) into the build folder, and writes a manifest
with each file's SHA-256 and the commit that it was built from, marking a
checkout with local changes. Within ``make signoff`` the checkout is
judged as it was before the first step, because the sign-off runs rewrite
the committed record of their figures before the hand-off is written (run
handoff-3). The small text views that integration reads are committed in
``views/``, each with a first line that names its generator, and sign-off
holds them equal to what the build gives.

.. list-table::
   :header-rows: 1

   * - view
     - for each
     - in ``views/``
   * - GDS, merged
     - level
     - no
   * - LEF abstract
     - level
     - yes
   * - Liberty timing model
     - level, mode, slow and fast corner
     - yes, at least the functional mode's slow and fast views
   * - Verilog netlist, final
     - level
     - no
   * - SPEF
     - level, corner
     - no
   * - SDC
     - level, mode
     - no
   * - pin order
     - level
     - yes
   * - scan chain definitions
     - level
     - yes
   * - manifest
     - hand-off
     - no

A few things should be known when reading them:

- The top's GDS holds the eight tiles. The 32 register files are the kit's
  ``fakeregfile_128x64`` abstract, which has no layout, so their cells are
  empty and the chip's memories must take their place.
- Each Liberty view was written in a session of its own for one corner,
  from the mode's constraints without their driving cells, so its arcs
  count neither the other corner nor a port driver. The macros have a
  typical view only, derated by 10%, so figures that rest on it are
  estimates. In shift mode the three clock pins are one clock, and the
  shift view must be used with all three tied to it.
- The SDC of each mode holds the block's clocks, case analysis, port
  budgets, drivers and loads, and every timing exception with its reason.
  The budgets count from the mean clock arrival at the registers, as
  above.
- The top's netlist instantiates ``tvp_fill_tile`` eight times and
  ``fakeregfile_128x64`` 32 times. A gate-level simulation needs both
  levels' netlists, the kit's cell models and a macro model.
- The top's SPEF covers the top's own nets. Flat timing reads the tile's
  SPEF once for each of the eight instances (``g_tile[t].u_tile``), as
  ``flow/scripts/flat_timing.tcl`` does.
- The pin order lists each level's pins by edge, position, layer and bus
  bit. The scan chain definitions give each chain's ports, its length and
  its cells in order from ``scan_in``, with their clock domain, every
  lockup latch and every inversion.

Open items
----------

These stand in ``signoff/pending`` with their figures, and all concern the
top.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - target
     - run
   * - static IR drop, sign-off's figure
     - 2.44% on VDD and 2.58% on VSS with each macro at about 9.7 mW (a
       fault of the command, see Supply); the project's estimate at
       1.6 mW a macro passes (1.47% and 1.20%, top-checks-15)
     - 1.6%
     - top-signoff-21
   * - die area
     - 91,968 um2 (239.706 x 383.670 um)
     - 87,650 um2
     - top-route-29, top-floorplan-1
   * - utilization of the top's free area
     - 54.2%
     - 62%
     - top-route-29
   * - core reset to ``s_axis_tready`` and ``m_axis_tvalid``
     - -50.4 ps setup at the slow corner in func, capture and bist (-15.5
       ps typical), since the 272 ps budget and the streams' output budgets
       leave 82 ps and 116 ps for three cells from pin to pin
     - 0
     - top-signoff-17, top-signoff-21
   * - global-route overflow
     - 12 tracks over, detailed routing clean
     - 0
     - top-route-29
   * - setup at the global router's estimate
     - -114.7 ps, on the core reset's port paths
     - 0
     - top-route-29

The die and utilization rows share one cause. At 62% the band was 20.25 um
tall and held either the output skid storage or the projection, whose paths
then missed by about 100 ps (top-place-14), so the top is set at 57%.
Floorplans on the 62% outline with a shorter tile did not pass global
routing (top-floorplan-1). The paths from the input stream's beat
registers into the projection's products cross about 280 um of the spine,
since the product registers stand 240 to 320 um north of the band. On
top-route-29 they missed by 12.35 ps before its ECO (top-signoff-17) and
met after it (+6.8 ps, top-signoff-21). On top-route-31, from the present
RTL, they miss by 62.5 ps before its ECO (top-signoff-25) and by 42.8 ps
after it, with the skid's reads behind them (top-signoff-26). The
project's flat timing across the hierarchy agrees (-42.81 ps,
top-checks-16).

Tahoma-TVP interface
====================

Tahoma-TVP takes source-block motion vectors on a 160-bit AXI4-Stream,
projects them to the interpolated frame's position, fills the holes that
the projection leaves and smooths the field, and sends one smoothed vector
per block row and column on a 448-bit AXI4-Stream. This page gives what is
seen at the ports and in the registers, and the exact arithmetic, so that a
testbench and a reference model can be written from it alone. Bit-exact
results are those of the reference model in ``model/``, which follows the
formulas below.

A *frame tile* is 256 block columns by 16 block rows. Rows are numbered 0 to
15 and columns 0 to 255. Row ``r`` is held by lane ``r mod 2`` of fill tile
``r div 2``.

Top-level ports
---------------

All stream and control signals are active high unless the name ends in
``_n``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.47 GHz (0.680 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock, 400 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - AHB-side reset, active low
   * - ``jtag_tck``
     - in
     - 1
     -
     - test clock, 50 MHz
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``s_axis_tdata``
     - in
     - 160
     - core
     - four source-block records
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - core
     - AXI4-Stream slave
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - AXI4-Stream slave
   * - ``m_axis_tdata``
     - out
     - 448
     - core
     - one smoothed vector per row
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - core
     - AXI4-Stream master
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - AXI4-Stream master
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - fabric
     - AHB-Lite slave
   * - ``ahb_haddr``
     - in
     - 8
     - fabric
     - byte address inside the block
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     -
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - fabric
     - only word accesses are decoded
   * - ``ahb_hprot``
     - in
     - 4
     - fabric
     - not used by the block
   * - ``ahb_hwdata``, ``ahb_hrdata``
     - in, out
     - 32
     - fabric
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - fabric
     - always 1 and 0 (no wait states, no errors)
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1
   * - ``jtag_tdo``
     - out
     - 1
     - tck
     - launched on the rising edge of ``jtag_tck``
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS_TOP``
     - shift
     - scan chains; ``scan_out`` is tied low in the RTL

The widths of the scan ports and the latencies used below are constants of
the package ``tvp_pkg``.

Input stream
------------

Each beat carries four records. Record ``j`` (``j`` = 0 to 3) is
``s_axis_tdata[40*j+39 : 40*j]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - ``vx``, signed, quarter-pel
   * - [21:11]
     - ``vy``, signed, quarter-pel
   * - [26:22]
     - ``depth``, 0 is nearest
   * - [34:27]
     - ``luma``, unsigned
   * - [39:35]
     - reserved, ignored

Beat ``b`` of a frame tile (``b`` = 0 to 1023) holds column ``c = b div 4``,
and its record ``j`` is the block of row ``r = 4*(b mod 4) + j``. A frame
tile is exactly 1024 beats, and ``s_axis_tlast`` is set on beat 1023 only.

*Length check.* ``s_axis_tlast`` always ends an input tile and sets the beat
count back to 0. A tile whose ``tlast`` comes on a beat other than 1023 is
short. A tile whose beat 1023 has no ``tlast`` is long; its further beats are
accepted and thrown away up to and including the next beat with ``tlast``.
A short or long tile gives no output, its bank contents are cleared (128
cycles), and ``ERROR_COUNT`` counts it. The next beat after its ``tlast`` is
beat 0 of a new tile.

*When beats are accepted.* ``s_axis_tready`` is low while the core is in
reset, until the core has loaded its configuration after reset, until the
core has been started (``CTRL.START``), during the bank clear after reset, a
BIST run or a discarded tile, from the core's acceptance of a BIST request
to the end of its run, and from the acceptance of a
tile's last beat until that tile's right-to-left pass has read and cleared
every word. It is also low while the projection issues a beat over more than
one cycle (see below). ``s_axis_tready`` is forced low combinationally as
soon as ``core_rst_n`` falls, so no beat is accepted on the edge at which a
reset arrives.

Projection
----------

With ``phase`` the 8-bit unsigned working copy of ``PHASE``, a record of
row ``r`` and column ``c`` targets

::

    dx = (vx * phase + 4096) >>> 13        (arithmetic shift: floor)
    dy = (vy * phase + 4096) >>> 13
    tc = c + dx                            (range -32 .. 287)
    tr = r + dy                            (range -32 .. 47)

A record with ``tc`` outside 0 to 255 or ``tr`` outside 0 to 15 is dropped
and counted in ``DROP_COUNT``. Among the surviving records of one beat,
records with the same ``(tr, tc)`` are resolved first: the one with the
smaller ``depth`` is kept, and on equal depth the one of the lower slot
``j``. The others are discarded without being counted.

The target block is held in macro ``2*tr + (tc mod 2)`` at word
``tc div 2``. A kept record is written to the word's bits [35:0] if the
word's ``hole`` bit is set or the record's depth is strictly smaller than the
stored depth; otherwise the word is left as it is. On equal depth the record
that came first in the stream therefore wins. Consecutive records on one
word (in one beat after resolution, or in later beats) see each other's
writes: the bank forwards the writes in flight, so the result is as if the
records were applied one at a time in stream order.

A beat is issued to the banks over ``n`` cycles, where ``n`` is the largest
number of kept records that target one macro (``n`` = 1 when there are none
or none share a macro). In cycle ``k`` every macro receives its ``k``-th kept
record in slot order. The stream is held for the extra cycles.

Bank word
---------

Each of the 32 macros holds 128 words of 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - written by
   * - [10:0]
     - ``vx`` of the projected block
     - projection
   * - [21:11]
     - ``vy``
     - projection
   * - [26:22]
     - ``depth``
     - projection
   * - [27]
     - ``hole``: 1 when no record has landed
     - projection, clear
   * - [35:28]
     - ``luma``
     - projection
   * - [46:36]
     - left-to-right ``vx``
     - left-to-right pass
   * - [57:47]
     - left-to-right ``vy``
     - left-to-right pass
   * - [62:58]
     - left-to-right ``depth``
     - left-to-right pass
   * - [63]
     - left-to-right ``valid``
     - left-to-right pass

A cleared word is ``64'h0000_0000_0800_0000`` (only ``hole`` set). The
banks are cleared after every core reset and after every BIST run (128
cycles), after a discarded tile, and word by word during the right-to-left
pass, which clears each word after reading it.

Each bank writes a projected record by read-modify-write. The record reads
its word, meets the registered read data three cycles after it reached the
bank, and is written in the next cycle if it wins the depth compare. The
stored depth that it is compared with is taken from the newest write to the
same word that its read could not see (the record one stage ahead, the write
register, and the write made at the edge of the read), or from the read data
when there is none, so records on one word in consecutive cycles behave as
if applied one at a time.

The sequencer's write port takes its mask as two halves, bits [63:36] and
bits [35:0], each set by the lowest bit of its half, because the sequencer
writes either the left-to-right result or the whole word. A read and a write
of one word in the same cycle return the old word. The sequencer owns both
ports while no projection record is in flight, and BIST owns them while it
runs.

.. list-table::
   :header-rows: 1

   * - constant (``tvp_pkg``)
     - meaning
   * - ``SCATTER_STAGES``
     - register stages from the projection's issue registers to the input
       of every bank
   * - ``BANK_READ_LATENCY``
     - ``fill_read`` at the bank's input in cycle ``t`` gives ``fill_rdata``
       in cycle ``t + BANK_READ_LATENCY``, from a register in the bank
   * - ``BANK_RMW_LATENCY``
     - a record at the bank's input in cycle ``t`` is written by the edge
       that ends cycle ``t + BANK_RMW_LATENCY``, so a ``fill_read`` in that
       cycle or later returns it

A beat accepted in cycle ``t`` leaves the projection's issue registers in
cycles ``t + 5`` to ``t + 4 + n``, later by the extra issue cycles of any
beat still ahead of it in the pipeline, and reaches the banks
``SCATTER_STAGES`` cycles after that.

Fill passes
-----------

Once every record of a tile has been written, each row runs a left-to-right
pass over columns 0 to 255, then a right-to-left pass over columns 255 to 0.
Both passes use the same step on the projected fields ``w`` (bits [35:0]) of
the column's word, with a carry ``(cvx, cvy, cd, ck)`` that is all zero at
the start of each pass. ``decay`` (4 bits) and ``threshold`` (5 bits) are the
working copies of ``FILL``.

::

    dec = ck ? max(cd - decay, 0) : 0
    if w.hole == 0:
        if ck == 0 or w.depth >= dec:  carry = (w.vx, w.vy, w.depth, 1)
        else:                           carry = (cvx, cvy, dec, 1)
        result = (w.vx, w.vy, w.depth, 1)
    else:
        k = ck and dec >= threshold
        carry  = k ? (cvx, cvy, dec, 1) : (0, 0, 0, 0)
        result = carry

The carry thus holds the deepest recent background vector, and its depth
falls by ``decay`` for every column that it travels. A hole takes the carry
while its decayed depth is at least ``threshold``.

The left-to-right result of column ``c`` is written back to the word's bits
[63:36] (fields ``vx``, ``vy``, ``depth``, ``valid``). The right-to-left
result ``b`` is merged with the stored left-to-right result ``a``:

::

    if w.hole == 0:  m = (w.vx, w.vy, w.depth, valid 1, hole 0, w.luma)
    else:
        if a.valid and b.valid:  p = (b.depth > a.depth) ? b : a
        elif a.valid:            p = a
        elif b.valid:            p = b
        else:                    p = (0, 0, 0, valid 0)
        m = (p.vx, p.vy, p.depth, p.valid, hole 1, luma 0)

A *merged entry* ``m`` has 37 bits: ``vx`` [10:0], ``vy`` [21:11],
``depth`` [26:22], ``valid`` [27], ``hole`` [28], ``luma`` [36:29]. This is
also the format of the tile's neighbor ports.

Smoothing
---------

The output for row ``r`` and column ``c`` is taken from the 3x3 window of
merged entries at rows ``r-1``, ``r``, ``r+1`` and columns ``c-1``, ``c``,
``c+1``. Row -1 is row 0 and row 16 is row 15 (the edge row is repeated).
Entries at columns -1 and 256 are invalid. With ``C`` the centre entry and
``E`` any of the nine entries (the centre included):

::

    weight(E) = 0                                         if E.valid == 0
              = luma_weight[|C.luma - E.luma| >> 4]        if C.hole == 0 and E.hole == 0
              = depth_weight[|C.depth - E.depth| >> 1]     otherwise
    sw = sum of weight(E)                  (0 .. 135)
    sx = sum of weight(E) * E.vx           (signed)
    sy = sum of weight(E) * E.vy

Table entry ``i`` (0 to 15, 4 bits unsigned) of ``luma_weight`` is bits
[4i+3:4i] of the 64-bit working copy of ``LUMA_WEIGHT_HI:LUMA_WEIGHT_LO``,
and likewise for ``depth_weight``.

::

    if C.valid == 0:   out = (0, 0), valid 0
    elif sw == 0:      out = (8 * C.vx, 8 * C.vy), valid 1
    else:
        recip = (65536 + (sw >> 1)) div sw        (17 bits)
        ox = sat14((sx * recip + 4096) >>> 13)
        oy = sat14((sy * recip + 4096) >>> 13)
        out = (ox, oy), valid 1

``sat14`` limits to -8192 .. 8191. The result is in 1/32 pel, eight times
the input's resolution. Only the lower limit can be reached (every ``vx`` at
-1024 with ``sw`` = 54 gives -8194 before ``sat14``), while the rounding
stays at or below 8191 for every ``sw``.

Output stream and vertical fallback
-----------------------------------

One beat is sent per column, in descending column order (255 first), with
``m_axis_tlast`` on column 0. Lane ``k`` of the beat,
``m_axis_tdata[28*k+27 : 28*k]``, is row ``k``: bits [13:0] are ``ox`` and
[27:14] are ``oy``, both two's complement.

A row whose smoothing result is invalid takes the result of the nearest
valid row of the same column (smallest ``|j - k|``, and of two at equal
distance the lower row). The lower row is the one with the smaller number,
so row 4 between valid rows 3 and 5 takes row 3. A column with no valid row
sends zero in every lane.

``m_axis_tvalid`` is forced low combinationally while ``core_rst_n`` is low.
A core reset ends the packet of the tile in progress without
``m_axis_tlast``, and the first beat after the reset is column 255 of a new
tile, so the warper must drop its partial tile when the core is reset.
The output accepts any pattern of ``m_axis_tready``; the core stalls its
right-to-left pass when its output storage is nearly full, and no beat is
lost or repeated.

Frame-tile sequence and timing
------------------------------

A tile goes through projection (the 1024 beats), a drain of the projection
pipeline, the left-to-right pass (256 reads), a wait for the last write-back,
the right-to-left pass (256 reads) and the output drain. The next tile's
beat 0 is accepted once the right-to-left reads and clears are done, so the
output drain overlaps the next projection.

.. list-table::
   :header-rows: 1

   * - constant (``tvp_pkg``)
     - value
     - meaning
   * - ``PROJECT_DRAIN``
     - 14
     - core cycles from the edge at which beat 1023 is accepted to the edge
       at which the banks sample the first left-to-right read, for a beat
       issued in one cycle
   * - ``FILL_OUTPUT_CYCLES``
     - 543
     - core cycles from the edge at which the banks sample the first
       left-to-right read to the edge at which the last output beat
       (column 0) is accepted, with ``m_axis_tready`` high throughout; at
       most 560

At the ports the two add up to 557 core cycles from the edge that accepts
beat 1023 to the edge that accepts column 0, for a tile whose last beats
each issue in one cycle and with ``m_axis_tready`` high.

The testbench's ``FIGURE fill_cycles`` is measured from the edge at which
beat 1023 is accepted, less ``PROJECT_DRAIN``, to the edge at which the
column-0 beat is accepted. With ``m_axis_tready`` high and beat 1023 issued
in one cycle it equals ``FILL_OUTPUT_CYCLES`` exactly. Extra issue cycles
of beat 1023, and of the beats still queued ahead of it when it is accepted,
add to the figure. While ``m_axis_tready`` is low the right-to-left pass
pauses, so the figure also grows by the stall time.

A stall holds the tiles together with the right-to-left pass, and also
after the flush step, until the tiles have given their result for column 0.
Beats of the next tile are accepted meanwhile, but its left-to-right pass
and the configuration that the tiles use for it wait for that result, so
its drain can then take longer than ``PROJECT_DRAIN``.

A ``COMMIT`` that the core takes at the edge that accepts a tile's beat 0
already applies to that tile, beat 0 included. A BIST run also restarts the input's beat
count, so the beats of an abandoned tile that arrive after the run form a
short tile, which is discarded and counted in ``ERROR_COUNT``.

Control registers (AHB-Lite)
----------------------------

The slave has no wait states (``ahb_hreadyout`` = 1) and always answers OKAY.
Only word accesses to the addresses below are decoded. A write of another
size, or to any other address, is ignored, and such a read returns 0. Bits
outside the listed fields are not stored and read 0. Programming registers
keep their values through a core reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - W
     - 0
     - bit 0 ``COMMIT``, bit 1 ``START``; reads 0
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - bit 0 ``RUNNING``, bit 1 ``CFG_PENDING``, bit 2 ``START_PENDING``,
       bit 3 ``CORE_IN_RESET``, [31:16] ``TILE_COUNT`` (modulo 65536)
   * - 0x08
     - ``DROP_COUNT``
     - R
     - 0
     - [31:0] records dropped since the core's reset, saturating
   * - 0x0C
     - ``ERROR_COUNT``
     - R
     - 0
     - [15:0] tiles discarded for their length, saturating
   * - 0x10
     - ``PHASE``
     - RW
     - 0x80
     - [7:0] frame phase, a fraction of 256
   * - 0x14
     - ``FILL``
     - RW
     - 0x104
     - [4:0] ``threshold``, [11:8] ``decay``
   * - 0x18
     - ``LUMA_WEIGHT_LO``
     - RW
     - 0x7999ABCF
     - entries 0 to 7, 4 bits each, entry 0 in [3:0]
   * - 0x1C
     - ``LUMA_WEIGHT_HI``
     - RW
     - 0x00111234
     - entries 8 to 15
   * - 0x20
     - ``DEPTH_WEIGHT_LO``
     - RW
     - 0x3456789F
     - entries 0 to 7
   * - 0x24
     - ``DEPTH_WEIGHT_HI``
     - RW
     - 0x00001112
     - entries 8 to 15

Writes to ``PHASE`` to ``DEPTH_WEIGHT_HI`` change the programming registers
only. A write of ``COMMIT`` takes a snapshot of all of them as they are at
that write and sends it to the core. The core loads it into its working
copies at the next frame-tile boundary, before it accepts the next beat 0
(at once if no tile is in progress). The first tile that uses a commit is
the first whose beat 0 is accepted after the core has taken it.
``CFG_PENDING`` is 1 from the ``COMMIT`` write until the core has loaded it
at a tile boundary (at once when no tile is in progress).
A ``COMMIT`` written while another is on its way to the core is remembered
with its own snapshot and sent next, and AHB is never stalled. Writes after
a ``COMMIT`` therefore never reach the core through it. Only one
``COMMIT`` is remembered, so a third one written before the second is sent
replaces the second with its own snapshot.

For example, with set a committed and waiting for a tile boundary, set b
written and committed, and then set c written without ``COMMIT``, the tile
after a's runs with b, and c reaches the core only with a later ``COMMIT``.

The core asks for a configuration after each of its resets. With no
``COMMIT`` remembered, the programming registers are sent as they are, as an
ordinary commit. A core reset keeps a remembered ``COMMIT``, and also turns
a ``COMMIT`` that was on its way to the core back into a remembered one, so
the configuration sent after the reset is the snapshot of the newest
``COMMIT`` that was written and not yet loaded. A ``COMMIT`` counts as
loaded once the fabric has seen the core take it, which ``CFG_PENDING``
shows by falling. A core reset that begins less than two fabric cycles
before the edge at which ``CFG_PENDING`` falls, or later, finds that
``COMMIT`` loaded, and the configuration sent after the reset is then a
newer remembered ``COMMIT`` or, with none, the registers as they are.

``CORE_IN_RESET`` follows a copy of ``core_rst_n`` on ``fabric_clk``. It is 1
from the second rising edge of ``fabric_clk`` after ``core_rst_n`` falls and
0 from the fourth after it rises, so a read whose data phase ends at the
third edge after the fall reads 1, and one that ends at the fifth edge after
the rise reads 0. A fall or rise of ``core_rst_n`` close to an edge can
take one edge more. ``CFG_PENDING`` rises at the third or the fourth edge
after the fall, when the core's request for a configuration has crossed,
and stays 1 until the core has taken that configuration.

``START`` lets the core accept frame tiles; it then runs until its next
reset. A ``START`` written while the core is in reset, or before the core
has answered, is held in ``START_PENDING`` and takes effect once the core is
out of reset. ``START_PENDING`` falls when the core has answered, and a
core reset after that stops the core until ``START`` is written again.
``RUNNING`` is the core's state as last reported. ``RUNNING`` stays 1
during a BIST run.

``TILE_COUNT``, ``DROP_COUNT`` and ``ERROR_COUNT`` are copies of the core's
counters, renewed by a status handshake that runs all the time (about every
eight fabric cycles), so they can change during a tile and lag the core by
at most ten fabric cycles.
They and ``RUNNING`` read 0 from the third edge after ``core_rst_n`` falls,
one edge after ``CORE_IN_RESET`` rises, so a read whose data phase ends at
that third edge shows ``CORE_IN_RESET`` 1 with the values from before the
reset. After a core reset they read 0 until the core has counted
something. A status transfer that was under way when the core reset began
never delivers its values later.

A fabric reset sets the copies and ``RUNNING`` to 0. The first status
transfer after it brings the core's values back, and it has completed ten
fabric cycles after the first access that the fabric reset allows (the
address phase sampled at the third rising edge of ``fabric_clk`` after
``fabric_rst_n`` rises). Until then each copy reads either 0 or the core's
value, never an older count. With the core idle, ``TILE_COUNT`` at 3 before
the fabric reset thus reads 0 or 3 in the first access and 3 from the tenth
fabric cycle after it.

A read of ``STATUS`` in the first fabric cycle after ``core_rst_n`` rises
gives ``RUNNING`` 0, ``CFG_PENDING`` 1 and ``TILE_COUNT`` 0, and
``START_PENDING`` shows whether a ``START`` is held for the core. A fabric
reset drops a pending ``COMMIT`` or ``START``, so once the core has loaded
its configuration after its own last reset, ``CFG_PENDING`` and
``START_PENDING`` read 0 from the first access after a fabric reset.

``TILE_COUNT`` counts a tile once its right-to-left pass has read and
cleared column 0, which can be before its last output beats are accepted.
A tile discarded for its length is never counted, and neither is one that a
BIST request abandons (see Memory BIST). ``DROP_COUNT`` counts the dropped
records of every beat that the projection takes, whether or not its tile is
later discarded or abandoned. The beat whose ``tlast`` ends a short or long
tile, and the beats that a long tile throws away, are not projected and add
nothing. The beats still waiting in the input buffer when a BIST request
stops the core (at most two, while a beat issues over several cycles) are
not projected and add nothing, whether the run begins at once or waits for
the output, and no beat enters after the request stops the input. The
edge after the core takes the request still passes the buffer's front
beat to the projection if the projection can take a new beat then, and
the beats behind it are the ones left waiting.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, loaded with
``IDCODE`` in Test-Logic-Reset. Its state machine, instruction register, the
``TEST_MODE`` and ``MBIST_CTRL`` registers and the ``jtag_tdo`` register are
reset straight from ``jtag_trst_n`` (assertion and release) and are outside
the scan chains, so the TAP follows TMS from the first rising edge of
``jtag_tck`` after ``jtag_trst_n`` rises, and ``jtag_tdo`` is 0 after TRST
even with TCK idle. Test-Logic-Reset also clears ``TEST_MODE`` and
``MBIST_CTRL``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, ``32'h1074_A0C7``
   * - ``TEST_MODE``
     - 0010
     - 1 bit, test mode; Capture-DR loads its current value
   * - ``MBIST_CTRL``
     - 0011
     - 1 bit; each Update-DR with 1 requests a BIST run
   * - ``MBIST_STATUS``
     - 0100
     - 34 bits, captured: [0] ``done``, [1] ``pass``, [33:2] fail bit of
       macros 0 to 31
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

``MBIST_CTRL`` captures 1 while a request waits for the core to take it. A
request made while another waits is merged with it. A request made while
the core waits for its output or runs starts another run as soon as that
run ends, and the banks are cleared once, after the last run. A request that waits
through a core reset is sent once the core is out of reset, and
Test-Logic-Reset drops it. ``MBIST_STATUS`` captures the fail bits only
while ``done`` is 1, and zeros otherwise.

A request waits from the edge that leaves Update-DR until the core's
acknowledge has passed the TAP's two-flop synchronizer, which is two TCK
edges after the core has taken the request. A core reset that arrives before
then abandons any run already begun, and the request runs exactly once after
the reset. A core reset that arrives later abandons the run for good, and
``done`` stays 0 until the next request. ``MBIST_CTRL`` falls two TCK edges
after the acknowledge has passed the synchronizer, so a Capture-DR from the
fifth TCK edge after the core took the request reads 0. At the rated
clocks the core takes the request about 22 ns after the edge that leaves
Update-DR, the acknowledge passes at the third TCK edge after it (60 ns),
and a core reset that begins up to about 59 ns after that edge still lets
the request run once after the reset.

The TAP clears a waiting request at the instant ``core_rst_n`` falls, also
while TCK is stopped, and sends it again at the fifth TCK edge after
``core_rst_n`` rises, once its two-flop copy of the core reset has risen and
fallen again. A request whose TCK stops after Update-DR and starts again
only after a core reset is therefore sent once, at the fifth TCK edge after
the restart, and runs once.

Memory BIST
-----------

At the rated clocks the core takes a BIST request at the 32nd or 33rd core
edge after the edge that leaves Update-DR (one TCK edge, the core's two-flop
synchronizer and the taking edge), and ``s_axis_tready`` is low from then
until the banks have been cleared after the run. A frame tile that has not
yet finished its left-to-right pass (one in projection, in the projection
drain or in that pass) is abandoned at once and gives no output. A tile that
has finished it is sent whole, every beat and ``m_axis_tlast`` included, at
whatever pace ``m_axis_tready`` allows, and so are the last beats of an
earlier tile. The run begins at the second core edge after the edge that
accepts the last such beat, and at the taking edge when there is none. An
offered beat thus always stays valid until it is taken. During the run, all
32 macros run March C- in parallel at the core clock (w0 up; r0 w1 up; r1 w0
up; r0 w1 down; r1 w0 down; r0), with all-zero and all-one words, and
``m_axis_tvalid`` stays low. Each bank compares its own read data and keeps
a sticky fail bit. When the run ends, ``done`` is set, the banks are
cleared, and the core returns to where it was before a tile (running if it
had been started). ``done`` stays 1 until the core takes the next request or
is reset. The fail bits change only as ``done`` rises and are kept through a
core reset, but ``MBIST_STATUS`` shows them only while ``done`` is 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
   * - ``core_rst_n``
     - 64 ns
     - the core domain, the core end of both handshakes to it, and (through
       the other domains' synchronizers) their ends of those handshakes
   * - ``fabric_rst_n``
     - 16 ns
     - the AHB registers, the fabric end of the configuration handshake, and
       the core's end of it
   * - ``jtag_trst_n``
     - 64 ns
     - the TAP, the tck end of the BIST handshakes and the core's end of them

``core_rst_n`` is asserted and released in step with ``core_clk`` (see the
integration notes, Ports and budgets), while ``fabric_rst_n`` and
``jtag_trst_n`` can be asserted at any instant. Each reset is released
through a two-flop synchronizer in each domain that uses it, and a domain
acts on another domain's reset only through a copy on its own clock. The
TAP's own state uses ``jtag_trst_n`` directly. The first access after a
reset is therefore the AHB address phase sampled at the third rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises, and the TMS value sampled at
the first rising edge of ``jtag_tck`` after ``jtag_trst_n`` rises. Neither
port waits for a core reset, and an AHB access in the first fabric cycle
after ``core_rst_n`` rises completes like any other. The minimum times cover
three cycles of the slowest clock that the reset must reach.

Inside the core the synchronized reset is distributed through three register
stages (a root, one branch per tile group and per band, and one leaf per unit
or group of registers), so that every core register enters and leaves reset
in the same cycle. The core registers therefore run from the sixth rising
edge of ``core_clk`` after ``core_rst_n`` rises, and they stay reset until
three edges after it falls. ``s_axis_tready`` and ``m_axis_tvalid`` follow
the raw level of ``core_rst_n`` and are not delayed. The three cycles (about
2 ns) are small against the minimum low time, which is about 94 core cycles.

After ``core_rst_n`` rises the core asks for and loads the configuration
(an ordinary handshake), then clears the banks (128 cycles), and waits for
``START``. ``s_axis_tready`` rises only after all three.

A reset of one domain alone: a core reset abandons the tile in progress and
clears the counts, while the AHB registers keep their contents and a pending
``COMMIT`` or ``START`` is sent after it. A fabric reset returns the
programming registers to their reset values and drops any pending command;
the core keeps its working copies and continues. A TAP reset clears test
mode and any BIST request; a BIST run in progress finishes.

These outcomes hold whichever cycle of a transfer between clocks the reset
begins in. Where a reset meets a command that the other side may already
have taken (a ``COMMIT`` or ``START`` under a fabric reset, a ``START`` or
BIST request under a core reset, a BIST request under TRST), the result is
one of the two whole outcomes, taken or not taken, never a part of a
configuration or a second run. A reset that begins later in the transfer
never gives the not-taken outcome where an earlier one gave the taken one.

Fill tile ports
---------------

The fill tile ``tvp_fill_tile`` is hardened once and placed eight times.
``L`` is ``tvp_pkg::LANES_PER_TILE``; lane ``i`` of tile ``t`` is row
``L*t + i``. Every input is registered inside the tile on arrival, every
output leaves from a register, and ``core_clk`` is the only clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst``
     - in
     - 1
     - synchronous reset, active high, registered at the top
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS_TILE``
     - scan chains
   * - ``cfg_decay``
     - in
     - 4
     - working copy of ``FILL.decay``, static during a pass
   * - ``cfg_threshold``
     - in
     - 5
     - working copy of ``FILL.threshold``
   * - ``cfg_luma_weight``, ``cfg_depth_weight``
     - in
     - 64
     - weight tables
   * - ``seq_valid``
     - in
     - 1
     - a pass step is presented this cycle
   * - ``seq_pass``
     - in
     - 1
     - 0 left-to-right, 1 right-to-left
   * - ``seq_first``
     - in
     - 1
     - first step of a pass (carry starts from zero)
   * - ``seq_column``
     - in
     - 8
     - column of the step
   * - ``seq_flush``
     - in
     - 1
     - the flush step that ends a right-to-left pass
   * - ``seq_stall``
     - in
     - 1
     - freeze the tile's pipeline at the next edge (output stall)
   * - ``bank_rdata``
     - in
     - 64 L
     - lane ``i`` in [64i+63:64i], the word of ``seq_column``
   * - ``bank_wdata``
     - out
     - 28 L
     - left-to-right result of lane ``i`` (bits [63:36] of the word)
   * - ``nbr_lo_in``, ``nbr_hi_in``
     - in
     - 37
     - merged entry of the row below lane 0 and above lane ``L-1``
   * - ``nbr_lo_out``, ``nbr_hi_out``
     - out
     - 37
     - merged entry of lane 0 and of lane ``L-1``
   * - ``out_vec``
     - out
     - 29 L
     - lane ``i`` in [29i+28:29i]: ``ox`` [13:0], ``oy`` [27:14], valid [28]
   * - ``out_valid``
     - out
     - 1
     - ``out_vec`` holds a new smoothing result this cycle

The tile samples ``seq_*`` and ``bank_rdata`` together at an edge ``E``.
``bank_wdata`` of a left-to-right step is driven from a register loaded at
edge ``E + TILE_WB_LATENCY``. Right-to-left steps produce merged entries;
``nbr_*_out`` of a step is driven from a register loaded at edge
``E + TILE_NBR_LATENCY``. The top passes each neighbor output through
exactly one register to the neighboring tile's input (and loops tile 0's
``nbr_lo_out`` back to its own ``nbr_lo_in``, and tile 7's ``nbr_hi_out``
to its ``nbr_hi_in``, through one register each). The smoothing result for
column ``c`` is driven on ``out_vec`` from a register loaded at edge
``E_c + TILE_OUT_LATENCY``, where ``E_c`` is the edge at which column
``c - 1``'s right-to-left step was sampled; for column 0 it is the edge of
the flush step, a step with ``seq_valid``, ``seq_pass`` and ``seq_flush``
set, whose ``bank_rdata`` and ``seq_column`` are ignored and whose entries
are invalid (column -1). The right-to-left pass is thus 257 steps. Steps of one pass may
have gaps (``seq_valid`` low); the tile's results do not depend on them.

*Output stall.* When the output storage at the top fills, the sequencer
pauses the right-to-left pass, and the tile's whole pipeline is frozen for
the paused slots instead of running dry. If the tile samples ``seq_stall``
= 1 at edge ``E``, then at edge ``E + 1`` no register of the tile changes,
its input registers included, except the register of ``seq_stall`` itself
and ``out_valid``, which is cleared. The top sets ``seq_stall`` at ``E`` only
when the step that it presents at ``E + 1`` is a paused slot (``seq_valid``
= 0), so no step is lost, and it freezes its spine registers of the neighbor
exchange at the same edges, so the exchange between tiles stays aligned.
Every latency above is counted in edges at which the tile is not frozen.
``out_valid`` is 1 for exactly one cycle for each result on ``out_vec``; the
top takes ``out_vec`` in the cycles where ``out_valid`` is 1. Every
right-to-left step but the first (column 255) completes a result, so a whole
pass gives 256 of them and a pass abandoned before its flush step gives one
for each later step. The tile's reset register keeps sampling in a freeze and
the reset clears the stall register, so a core reset that arrives in a freeze
reaches the pipeline one edge later. A freeze never occurs during a
left-to-right pass or before its last write-back has left the tile. Because
the tile stops together with the sequencer, the output storage only has to
hold the results that are already past the tile when the stall reaches it.

Every tile must sample the same step at the same edge, because the neighbor
exchange has a fixed latency and each tile shifts its window on its own
``seq_valid``. The top therefore gives the ``seq_*`` ports of all tiles the
same number of registers. Outside the edges named above, ``bank_wdata`` and
``nbr_*_out`` carry no result and may change in any cycle, and so may
``out_vec`` while its lane's filter clock runs (below).
The tile does not use ``seq_column``.

*Filter clock.* Each lane's window, filter and ``out_vec`` register run on
a clock of their own, which is gated from the pipeline clock that the freeze
gate gives, so frozen edges never reach it. If the tile samples a
right-to-left step (the flush step included) at edge ``E``, the lane's
filter clock has edges from ``E + 1`` to ``E + TILE_OUT_LATENCY + 1``,
counted in edges at which the tile is not frozen. It also has an edge at
each edge that follows one at which ``core_rst`` was sampled high, unless
that edge is frozen, and such a reset edge ends the edges that earlier steps
gave. At every other edge of ``core_clk`` it has none. A lane's filter clock is thus stopped from ``TILE_OUT_LATENCY + 2``
edges after the flush step until the next right-to-left step, and
``out_vec`` keeps its value meanwhile, whatever ``cfg_*`` do. For example,
with the flush step sampled at edge 1000 and no freeze, the last filter
edge is 1014 and none follows until the next pass.

*Scan shift.* While ``scan_en`` is high, every clock gate of the tile (the
freeze gate and both filter gates) passes every edge of ``core_clk``,
whatever its enable, so that scan reaches every register. The same holds for
every clock gate of the top. ``scan_en`` is low in functional and capture
mode.

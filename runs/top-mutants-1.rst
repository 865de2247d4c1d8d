top-mutants-1: the top's mutants after the reset copies into the core
=====================================================================

``signoff run signoff/tahoma_tvp.toml --only lock,design,bench,coverage,mutants
-j 4`` (signoff 1.6d) on main at 7575d80, where the fabric reset and TRST
reach the core through their copies on ``core_clk``. Bench and coverage
passed, and the mutation check missed the bar over all modules::

    PASS  bench        16 of 16 items passed, 234 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     9 of 9 items passed, 331 s
    FAIL  mutants      1 of 2 items passed, 1583 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
            note: survivor 19 (all): bit 3 of a constant inverted in 'memwr_v2', in the logic of u_stream_out.transport_valid (Yosys's $memwr_v2, pin DATA, bit 3 of 8)
            note: survivor 24 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of g_tile[7].u_tile.g_lane[0].u_lane.vx_weight (Yosys's $memwr_v2, pin ADDR, bit 1 of 4)
            note: survivor 27 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of g_tile[7].u_tile.g_lane[1].u_lane.partial_y
            note: survivor 28 (all): rtl/tvp_bank.sv:120: g_bank[7].u_bank.fill_write stuck at 0 in '!fill_write', in the logic of g_bank[7].u_bank.write_from_update
            note: survivor 31 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of g_tile[2].u_tile.g_lane[0].u_lane.partial_x
            note: survivor 91 (control): rtl/tvp_lane.sv:321: 'vy_weight[e] <= vy_index[e]' stuck at 1, in the logic of g_tile[1].u_tile.g_lane[0].u_lane.vy_weight
            note: survivor 94 (control): rtl/tvp_stream_out.sv:337: u_stream_out.out_load[0] stuck at 0 as the condition of 'out_last[side] <= ...', in the logic of u_stream_out.out_last
            note: survivor 103 (control): rtl/tahoma_tvp.sv:479: spine_rst[6] stuck at 0 in 'group_write[t][b] <= ...', in the logic of group_write
            note: survivor 109 (control): rtl/tvp_fill_tile.sv:85: g_tile[6].u_tile.step_valid stuck at 1

The control draw passed with 16 of 20 (80%, against 70%).

Cause
-----

Mutants 24, 27 and 31 move a reset write of a filter register to another
slot, and 19 sets one bit of the reset value of the output stage's
``transport_valid``. Each leaves a register with an old value through a
core reset, but the value is overwritten or multiplied by a cleared weight
before a valid flag lets it reach a port. Mutant 28 makes every sequencer
write of bank 7 also OR in the address and data of the bank's update
register, which hold zeros whenever the sequencer writes. The four
survivors of the control draw change no port either. tb/README.rst
(Mutants) gives the argument for each of the nine. The check's proof gave
up on all of them, so none was redrawn. The check sets mutant 28 aside by
its rule for RAM pins when that analysis finishes (top-mutants-2), and
here it stayed a survivor.

No test was added, because none can see these mutants at the ports, and
the design and the draw stay as they are. To back the two new arguments,
all eleven runs were made on a scratch copy of the RTL that reports every
cycle in which a sequencer write meets a non-zero update register in any
bank, or in which a BIST request is taken within six cycles of a core
reset. None was reported, and every run passed.

Rerun
-----

top-mutants-2 is the same command with ``--out build/so_mut`` at 27271f6,
which changes only the unit bench of the reset copies, so the RTL and the
sign-off bench are those of top-mutants-1. This time the rule
for RAM pins set mutant 28 aside, and its replacement (bit 2 of
``resolved_addr`` in the projection held at 1) failed ``workload``::

    PASS  bench        16 of 16 items passed, 257 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     9 of 9 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 1616 s
            note: all: set aside by rule, without proof, and redrawn: 28, 29. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - run
     - over all modules
     - control logic
     - lines
     - branches
   * - top-mutants-1
     - 25 of 30 (83.3%), fail
     - 16 of 20 (80%)
     - 99.87%
     - 99.24%
   * - top-mutants-2
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 99.87%
     - 99.24%

The pass over all modules has no margin, and it rests on an analysis that
did not finish in the first run. The bench runs took 51 s and 58 s of
processor time, over the 40 s that the check advises.

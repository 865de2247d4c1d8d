top-sweep-1: the BIST reset sweeps over every core cycle
=========================================================

``make checks-reset-sweep`` built the top testbench on the RTL and ran
``reset_core`` and ``reset_tap`` with ``+bist_sweep=full``. We pinned the
whole target to one core (``taskset -c 4``) with a load average of 4 to 7
on the machine's 15 cores. It passed in 323 s::

    FIGURE reset_sweep_build_s 300
    FIGURE reset_core_wall_s 11.6
    FIGURE reset_core_simulated 533us
    sweep BIST request under core_rst_n: every core cycle 1 to 176 met
    BIST run after a core reset in its request: 177 steps, from 1: 1 to 0 between core cycles 88 and 89;
    sweep BIST done under core_rst_n: every core cycle 2 to 117 met
    reset_core: BENCH PASS
    FIGURE reset_tap_wall_s 11.3
    FIGURE reset_tap_simulated 410us
    sweep BIST request under jtag_trst_n: every core cycle 1 to 176 met
    BIST run through a TAP reset: 177 steps, from 0: 0 to 1 between core cycles 30 and 31;
    sweep BIST done under jtag_trst_n: every core cycle 2 to 117 met
    reset_tap: BENCH PASS
    CHECK reset_sweep PASS

.. list-table::
   :header-rows: 1

   * - sweep
     - steps in the sign-off run (top-bench-1)
     - steps in top-sweep-1
     - outcome changed between core cycles
   * - BIST request under ``core_rst_n``
     - 44 and the step before Update-DR
     - 176 and the step before Update-DR
     - 88 and 89 in both
   * - BIST done under ``core_rst_n``
     - 24
     - 116
     - never
   * - BIST request under ``jtag_trst_n``
     - 44 and the step before Update-DR
     - 176 and the step before Update-DR
     - 31 and 32, now 30 and 31
   * - BIST done under ``jtag_trst_n``
     - 24
     - 116
     - never

No step failed, and the outcome changed once in each request sweep. The
TAP reset's change lies one cycle earlier than in the chosen steps, because
the core cycles are counted from the first core edge after the TCK trigger
and the full sweep meets other phases of the two clocks.

The first full run took the windows from core cycle 0 and failed on the
bench's own placement, not on the design. In the TAP reset's request sweep
the step for cycle 0 started in cycle 1, since the TCK trigger lay too close
to the next core edge for a reset start clear of the guards, while the core
reset's request sweep met cycle 0. In both done sweeps the steps for cycles
0 and 1 started in cycles 1 and 2, because the trigger is a core edge and a
step waits for the next one. The windows now start at cycles 1 and 2, and
the request's cycle 0 stays a known gap.

Without the plusarg, ``reset_core`` and ``reset_tap`` of the changed bench
printed exactly the lines of the bench before the change (210 us and
111 us), so the sign-off runs keep their chosen steps. Sign-off's design
and bench checks on the changed bench (top-bench-2, ``signoff run
signoff/tahoma_tvp.toml --only design,bench --out build/so_bench_sweep -j
3``) passed 14 of 14 and 16 of 16 items in 79 s with the build, and their
BIST sweep lines were the same as before.

With ``bist_sweep_skip_cycle.sed``, which leaves core cycle 100 out of the
request's list, both runs failed on the window check alone, and the check
exited 1::

    ERROR reset_core at 343769.370 ns: BIST request under core_rst_n: 1 core cycles of 1 to 176 met no reset, the first is 100
    reset_core: BENCH FAIL (1 errors)
    ERROR reset_tap at 234379.370 ns: BIST request under jtag_trst_n: 1 core cycles of 1 to 176 met no reset, the first is 100
    reset_tap: BENCH FAIL (1 errors)
    CHECK reset_sweep FAIL

The target took a little over five minutes on one core, and 300 s of it
was the C++ compile of the bench. With three jobs on three cores the same
build took 187 s. top-sweep-2 compiles it without optimization.

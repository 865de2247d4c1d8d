top-sweep-3: the full BIST request sweeps from core cycle 0
============================================================

Until this run the full BIST request sweeps started at core cycle 1. Cycle
0, the part of a core period between the TCK edge that leaves Update-DR and
the next core edge, is between 0.01 ns and 0.65 ns long, depending on the
TCK cycle in which the request is made. At 4 of its 17 lengths the bench's
0.05 ns guard around every clock edge pushes a reset start into cycle 1,
which failed the TAP reset's step in the first full run (top-sweep-1).

The step for cycle 0 now stays in Pause-DR one TCK cycle at a time until the
trigger that will follow leaves room for the reset start. Each TCK cycle
moves the phase of the core clock at the trigger by 0.28 ns, and no two of
the short lengths follow each other, so one cycle is always enough. The
request window of both sweeps is now 0 to 176, and the window check fails a
run that misses cycle 0. The sign-off runs, which plan no step in cycle 0,
are unchanged.

The first attempt worked out the next rising edge of TCK from its start-up
grid. ``reset_tap`` failed on it, since the bench stops TCK earlier in that
run and TCK then restarts with its rising and falling edges swapped::

    sweep BIST request under jtag_trst_n: core cycle 0 held in Pause-DR for 0 more TCK cycles
    ERROR reset_tap at 18500.470 ns: BIST request under jtag_trst_n: a reset meant for core cycle 0 starts in cycle 1
    ERROR reset_tap at 236239.370 ns: BIST request under jtag_trst_n: 1 core cycles of 0 to 176 met no reset, the first is 0

The bench now takes the next rising edge from the last one it saw. We then
ran ``make checks-reset-sweep`` on two cores (``taskset -c 4,5``, load
average about 16 on the machine's 15 cores). It passed in 248 s::

    FIGURE reset_sweep_build_s 61
    FIGURE reset_core_wall_s 104.2
    FIGURE reset_core_simulated 534us
    sweep BIST request under core_rst_n: core cycle 0 held in Pause-DR for 0 more TCK cycles
    sweep BIST request under core_rst_n: every core cycle 0 to 176 met
    BIST run after a core reset in its request: 178 steps, from 1: 1 to 0 between core cycles 88 and 89;
    sweep BIST done under core_rst_n: every core cycle 2 to 117 met
    reset_core: BENCH PASS
    FIGURE reset_tap_wall_s 81.0
    FIGURE reset_tap_simulated 411us
    sweep BIST request under jtag_trst_n: core cycle 0 held in Pause-DR for 1 more TCK cycles
    sweep BIST request under jtag_trst_n: every core cycle 0 to 176 met
    BIST run through a TAP reset: 178 steps, from 0: 0 to 1 between core cycles 31 and 32;
    sweep BIST done under jtag_trst_n: every core cycle 2 to 117 met
    reset_tap: BENCH PASS
    CHECK reset_sweep PASS

.. list-table::
   :header-rows: 1

   * - sweep
     - window (top-sweep-1)
     - window (top-sweep-3)
     - outcome changed between core cycles (top-sweep-1, top-sweep-3)
   * - BIST request under ``core_rst_n``
     - 1 to 176
     - 0 to 176
     - 88 and 89, 88 and 89
   * - BIST done under ``core_rst_n``
     - 2 to 117
     - 2 to 117
     - never, never
   * - BIST request under ``jtag_trst_n``
     - 1 to 176
     - 0 to 176
     - 30 and 31, 31 and 32
   * - BIST done under ``jtag_trst_n``
     - 2 to 117
     - 2 to 117
     - never, never

The reset in cycle 0 gave the earliest outcome under both resets (one run
after a core reset, no run after a TAP reset). The TAP reset's change moved
back to 31 and 32, where the sign-off run has it, because the extra TCK
cycle of the cycle-0 step put every later step of that sweep at another
phase of the core clock.

Both bad cases ran with ``tests/unit/reset_sweep.sh`` on one core each and
exited 1, after 280 s and 281 s. With ``bist_sweep_skip_cycle.sed`` each
run failed on core cycle 100 alone. ``bist_sweep_skip_cycle0.sed`` is new
and leaves out cycle 0, so it shows that the window check now needs it::

    ERROR reset_core at 345329.370 ns: BIST request under core_rst_n: 1 core cycles of 0 to 176 met no reset, the first is 100
    ERROR reset_tap at 234939.370 ns: BIST request under jtag_trst_n: 1 core cycles of 0 to 176 met no reset, the first is 100

    ERROR reset_core at 344849.370 ns: BIST request under core_rst_n: 1 core cycles of 0 to 176 met no reset, the first is 0
    ERROR reset_tap at 235679.370 ns: BIST request under jtag_trst_n: 1 core cycles of 0 to 176 met no reset, the first is 0

Without the cycle-0 step the TAP reset's change lay between cycles 30 and
31 again, as in top-sweep-1.

Without the plusarg we built the bench as the testbench's README shows
(4.4 min on three cores before the change, 6.6 min on one core after it)
and ran ``reset_core`` and ``reset_tap`` on each. The ``sweep`` and ``BIST
run`` lines of the two benches are the same, six for ``reset_core`` and
three for ``reset_tap``, among them::

    sweep BIST request under core_rst_n: 44 steps in 44 planned core cycles from 3 to 170, and TCK cycles 0 to 5 met
    BIST run after a core reset in its request: 45 steps, from 1: 1 to 0 between core cycles 88 and 89;
    BIST run through a TAP reset: 45 steps, from 0: 0 to 1 between core cycles 31 and 32;

Both runs pass with 210 us and 111 us simulated, and their logs differ only
in the simulator's wall and CPU times.

Sign-off's design and bench checks were not run on the changed bench.

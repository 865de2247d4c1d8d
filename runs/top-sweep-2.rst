top-sweep-2: the full reset sweep with an unoptimized build
============================================================

In top-sweep-1 ``make checks-reset-sweep`` took 323 s on one core, over the
five minutes that we allow it. The runs took 23 s and the C++ compile of the
bench 300 s. The generated model of the whole top is 13.6 MB of C++ in 16
files, which the compiler builds at ``-Os``. We built it on one core at
three levels:

.. list-table::
   :header-rows: 1

   * - optimization
     - build on one core
     - ``reset_core`` and ``reset_tap``, full sweeps
   * - ``-Os`` (the simulator's usual setting)
     - 300 s (top-sweep-1)
     - 11.6 s and 11.3 s
   * - ``-O1``
     - 257 s
     - not run
   * - ``-O0``
     - 70 s
     - 90 s and 64 s (on two other cores)

The script now passes ``OPT_FAST``, ``OPT_SLOW`` and ``OPT_GLOBAL`` as
``-O0`` to the simulator's build. We ran the target again on one core
(``taskset -c 4``, load average 4.4 to 6.8 on 15 cores)::

    FIGURE reset_sweep_build_s 83
    FIGURE reset_core_wall_s 97.3
    FIGURE reset_core_simulated 533us
    BIST run after a core reset in its request: 177 steps, from 1: 1 to 0 between core cycles 88 and 89;
    reset_core: BENCH PASS
    FIGURE reset_tap_wall_s 72.5
    FIGURE reset_tap_simulated 410us
    BIST run through a TAP reset: 177 steps, from 0: 0 to 1 between core cycles 30 and 31;
    reset_tap: BENCH PASS
    CHECK reset_sweep PASS

.. list-table::
   :header-rows: 1

   * - run
     - build
     - runs
     - whole target
   * - top-sweep-1
     - 300 s
     - 23 s
     - 323 s
   * - top-sweep-2
     - 83 s
     - 170 s
     - 253 s

All four sweeps met every core cycle of their windows, with the same
outcomes and the same points of change as in top-sweep-1. The bad case
``bist_sweep_skip_cycle.sed``, run beside it on two other cores with the
same script, failed both runs on core cycle 100 and exited 1 in 223 s.

The runs are now about seven times slower, so the margin under five minutes
rests on the sweeps as they are. We did not try a cached compile.

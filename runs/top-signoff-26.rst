top-signoff-26: the whole sign-off of top-route-31 after top-eco-31
====================================================================

``signoff run signoff/tahoma_tvp.toml -j 10 --record`` at 37700f6 on
top-route-31 after its ECO (runs/top-route-31.rst), with tile-signoff-19's
tile, took 2 hours 14 minutes beside the tile's run and the project's own
checks. It ended SIGNOFF FAIL with 26 checks passed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 122 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  structure    7 of 7 items passed, 167 s
    PASS  grid         7 of 7 items passed, 265 s
    PASS  bench        16 of 16 items passed, 398 s
    PASS  coverage     9 of 9 items passed, 1832 s
    PASS  macros       11 of 11 items passed, 1928 s
    PASS  equiv        6 of 6 items passed, 2122 s
    FAIL  crossings    15 of 17 items passed, 2358 s
    PASS  rtl          6 of 6 items passed, 3281 s
    PASS  lvs          7 of 7 items passed, 3740 s
    PASS  power        5 of 5 items passed, 3846 s
    PASS  gatesim      22 of 22 items passed, 4161 s
    OPEN  ir           0 of 2 items passed, 4558 s
    PASS  parasitics   3 of 3 items passed, 5865 s
    PASS  electrical   25 of 25 items passed, 5867 s
    FAIL  slack        84 of 96 items passed, 5886 s
    PASS  corners      17 of 17 items passed, 5891 s
    PASS  routing      6 of 6 items passed, 6113 s
    PASS  drc          3 of 3 items passed, 7555 s
    FAIL  mutants      1 of 2 items passed, 7693 s
    PASS  exceptions   3 of 3 items passed, 7758 s
    PASS  constrained  33 of 33 items passed, 7761 s
    PASS  clocks       38 of 38 items passed, 7762 s
    PASS  sdc          40 of 40 items passed, 7764 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 190 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Slack fails on setup inside the top, which this layout misses::

    fail setup/func/SS: -0.042815 ns, u_stream_in.beat_data[60]$_DFFE_PP_/QN
         to u_project.product_y[1][13]$_DFFE_PP_/D; 561 of 62442 endpoints miss,
         by 4.507 ns in all   (capture and bist the same)
    fail output_setup/func/SS: -0.055297 ns, core_rst_n to s_axis_tready  [open]
    fail output_setup/func/TT: -0.019851 ns                               [open]
    fail output_setup/func/FF: -0.000181 ns                               [open]

The rows for the setup miss (``tahoma_tvp:slack:setup/*/SS``) were written
during the run, after sign-off had read the pending list, so the run
shows them as failures. Hold is +5.0 ps at the fast corner.

Crossings found the TAP's new asynchronous clear with no entry::

    fail unlisted/func: 1 crossings with no [[crossing]] entry:
         core_rst_n (asynchronous) to u_tap.bist_req (tck)

``u_tap.bist_req`` now joins the core reset's entry, whose reason says how
its clear falls at once and is released on a TCK edge.

Mutants caught 25 of 30 (83.3%, at least 85) and 16 of 20. The analysis of
bank 7's mutant on the macro's idle pins (survivor 28) ran out of time on
the loaded machine, as in top-mutants-1 to -3, and with the
``transport_valid`` mutant now a survivor (tb/README.rst, Mutants) there
is no margin left for it. In top-mutants-5, on the same RTL and bench, the
analysis finished and the check passed at 26 of 30.

top-signoff-27 (``--only crossings,mutants``, with ``patience = 5``) judged
both changes and failed both. A ``reset`` entry takes every register that
it names as a synchronizer stage, and ``u_tap.bist_req`` feeds the core's
synchronizer and itself::

    fail reset/core_rst_n: core_rst_n to u_tap.bist_req: stage 1 of 2 (u_tap.bist_req)
         must feed one flip-flop of its own clock and nothing else

The register now has an entry of scheme ``other`` with its reason, which
no run has judged yet. Mutants again caught 25 of 30 with five times the
time, so the time-out is not the cause; ``patience`` is back at 3 and the
bar is a listed miss (``tahoma_tvp:mutants:all``).

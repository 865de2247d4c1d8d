top-signoff-13: the mended top's whole sign-off
===============================================

``signoff run signoff/tahoma_tvp.toml -j 12`` (signoff 1.6d) on
top-route-26's layout, its hand-off views (``make handoff``, committed with
``make handoff-views``) and tile-signoff-16's tile report, beside the own
checks of top-checks-13 and tile-signoff-17. The run took about 125
minutes, the machine shared with those runs, and ended::

    SIGNOFF FAIL tahoma_tvp (not signed off): 21 passed; failed: mutants, size, routing,
    slack, electrical, exceptions, levels, faults, record; open: ir, goals

Verdict lines as printed, shortened where a reason repeats a pending
row::

    FAIL  size         1 of 2 items passed
            fail cells: 86046 cells (at most 84000), buffers and ties aside; 56000 planned
    PASS  bench        16 of 16 items passed
    PASS  coverage     9 of 9 items passed
    PASS  crossings    17 of 17 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.2173 % (at most 1.6), 15.5 mV at g_bank[13].u_bank.u_ram.u_macro [open: tool: ...]
            fail drop/VSS: 2.5303 % (at most 1.6), 17.7 mV at g_bank[22].u_bank.u_ram.u_macro [open: tool: ...]
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row tahoma_tvp:mutants:all: remove the row
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[43], scan_out[45]
    FAIL  slack        84 of 96 items passed
            fail output_setup/func/SS: -0.057645 ns (at least 0), core_rst_n to s_axis_tready; 2 of 484 endpoints miss
            fail setup/func/SS: -0.046359 ns (at least 0), u_project.product_y[2][24]$_DFFE_PP_/QN to u_project.target_row[2][9]$_DFFE_PP_/D; 100 of 72503 endpoints miss, by 0.9159 ns in all
    PASS  corners      17 of 17 items passed
    PASS  drc          3 of 3 items passed

The slack check fails in func, capture and bist alike: at the slow corner
on the projection path (-46.4 ps, 100 endpoints) and on the core reset's
two port paths (-57.6 ps slow, -21.9 ps typical, -2.1 ps fast), which its
272 ps budget leaves 82 ps from pin to pin. The projection path's two
registers sit in the band a few microns apart, and their clocks arrive
about 58 ps apart; the skid's reads into the output words are among the
other endpoints. No ECO has been run on this layout.

The mutation check caught 26 of 30 over all modules this time, since its
RAM rule set the macro idle-pin mutant aside; in top-mutants-1 and -3 it
did not, and the row that listed the miss then failed this run. The row
is gone, and the configuration now gives the check three times its time
(``patience = 3``), not yet run again.

The drop is the command's fault already listed: it counts each macro at
its Liberty power plus 1.6 mW. Two scan outputs reach their chains'
lockup latches with no port buffer; the ECO stage adds such buffers.

The checks that ended last:

::

    ERROR routing      5 of 6 items passed
            error rules: openroad exited with -9
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 25 exceptions match no path in any mode: set_max_delay at
            flow/constraints/tahoma_tvp_common.sdc:206, set_false_path at ...:207
    PASS  constrained  33 of 33 items passed
    PASS  clocks       38 of 38 items passed
    PASS  sdc          40 of 40 items passed
    FAIL  levels       0 of 1 items passed
            fail tvp_fill_tile: build/signoff/tvp_fill_tile/report.json says PASS, but changed since: rtl/tvp_stream_out.sv
    OPEN  goals        1 of 2 items passed
    FAIL  faults       5 of 6 items passed
            fail tck_reset_sync_bypass: the command exited with 0 and did not print 'CHECK bist_netlist reset_core FAIL'
    FAIL  record       9 of 19 items passed

The routing rule session was killed for memory (exit -9) while the own
checks ran beside the run; it is no finding and was not run again. The two
exceptions were the test-mode bound from ``core_rst_n`` to the AHB read
data, which the fabric's register copy of the core reset has removed; they
are gone from the constraints since. The levels check read the tile's
report of tile-signoff-16, made on the RTL with each lane's read select
copy; ``--only levels`` with tile-signoff-17's report passes. The planted
bypass of the TCK domain's reset synchronizer is now covered by the
further copy behind it, so the fault must be planted at the copy. The
recorded figures are release 1.0's.

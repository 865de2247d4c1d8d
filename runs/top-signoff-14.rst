top-signoff-14: the mended top's whole sign-off after its ECO
==============================================================

``signoff run signoff/tahoma_tvp.toml -j 12 --record -D
tile_report=<tile-signoff-17's report.json> --out build/signoff/top14``
(signoff 1.6d) on top-route-27 after the ECO top-eco-28, at commit
95e9c64, with the hand-off views of that layout committed (07e4463). The
project's flat timing, clock and other own checks of top-checks-14 ran
beside it under a lowered memory priority. It took 126 minutes and ended::

    SIGNOFF FAIL tahoma_tvp (not signed off): 25 passed; failed: electrical, faults, record;
    open: size, ir, slack, goals; not applicable: frozen, antenna

Verdict lines as printed, reasons that repeat a pending row shortened::

    PASS  lock, rebuilt, placement, design, structure, grid, bench (16/16),
          coverage (9/9), crossings (17/17), gatesim (22/22), equiv (6/6),
          power, rtl, lvs (7/7), parasitics, corners, drc, exceptions (3/3),
          constrained (33/33), clocks (38/38), sdc (40/40), routing (6/6), levels
    PASS  mutants      2 of 2 items passed
            pass all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
            pass control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    OPEN  size         fail cells: 86046 cells (at most 84000), buffers and ties aside
    OPEN  ir           fail drop/VDD: 2.2173 %, drop/VSS: 2.5303 % (at most 1.6) [tool row]
    OPEN  slack        84 of 96 items passed
            fail setup/func/SS: -0.024674 ns (at least 0), u_stream_out.read_select[13]$_DFFE_PP_/QN
                 to u_stream_out.g_skid[0].g_out[0].word[8]$_DFF_P_/D; 97 of 72503 endpoints miss, by 0.7741 ns in all
            fail output_setup/func/SS: -0.057644 ns, core_rst_n to s_axis_tready; 2 of 484 endpoints miss
            fail output_setup/func/TT: -0.02187 ns; output_setup/func/FF: -0.002088 ns
            (capture and bist the same)
    OPEN  goals        fail die_area_um2: 97894 (at most 87650)
    FAIL  electrical   25 of 26 items passed
            pass port_buffers 0 ports meet logic with no buffer or pad between
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row
    FAIL  faults       6 of 7 items passed
            fail pending/tck_reset_sync_bypass: nothing fails under the pending row ...: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row tahoma_tvp:record:*: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared

Hold is +8.7 ps at the fast corner in every mode, and shift mode has
+628.5 ps of setup. The mean clock arrivals are those of top-signoff-13
(core 401 ps slow and 247 ps fast, fabric 244 and 143, TCK 212 and 141,
shift 398 and 245); the shift clock's port skew is 187 ps against 250.

The three failed checks failed only on pending rows that this run shows
are no longer needed: the ECO added the two port buffers, the TCK reset
fault now planted at the copy is caught, and ``--record`` wrote the mended
top's figures. The rows are removed (signoff/pending); the three checks
were not run again without them in this run. The faults check alone,
without its row, passes with 6 of 6 faults caught (top-signoff-16), and
electrical and faults together without their rows pass with 25 of 25
items and 6 of 6 faults (top-signoff-15). Record has not been run again. The ECO closed the projection path
(-46.4 ps in top-signoff-13) and took the skid's reads from -38 ps to
-24.7 ps; those reads and the core reset's port paths are what stays of
slack (runs/top-eco-28.rst).

top-signoff-8: shift-mode timing with the scan hold exception narrowed
======================================================================

In shift mode the top's constraints took the hold check off every path
from a register into a D pin, except at the lockup latches. The reason
given, that ``scan_en`` selects SI, holds only at flip-flops that have an
SI pin. The 25 that have none (the TAP's ``state``, ``instruction``,
``test_mode``, ``mbist_ctrl`` and ``jtag_tdo``, and both stages of the
seven reset synchronizers) capture D at every shift edge, so their hold
went unchecked in the mode in which test mode must not drop. Commit
7db76be takes the exception down to the D pins of the 27,725 cells with an
SI pin, found by query. No other constraint changed.

The run is the timing group of sign-off on top-route-10 after its ECO, as
make-signoff-1 built it, with ``build/tahoma_tvp`` and
``build/tvp_fill_tile`` linked to that build's level folders::

    signoff run signoff/tahoma_tvp.toml --only timing --out build/so_shift -j 3 \
        -D layout=build/tahoma_tvp/orfs/results/asap7/tahoma_tvp/base/6_final \
        -D tile_report=TILE/report.json

where ``TILE`` is make-signoff-1's sign-off folder of the tile. The layout
is given by its path in the flow's results because the level folder's own
``6_final`` links point into the checkout that built it. The
final DEF read is the one that top-signoff-7 signed. The run took 3 h 24 min,
most of it on a loaded machine. Verdict lines as printed::

    PASS  electrical   25 of 25 items passed, 6328 s
    PASS  parasitics   3 of 3 items passed, 6336 s
    PASS  slack        96 of 96 items passed, 6354 s
    PASS  corners      17 of 17 items passed, 6355 s
    PASS  exceptions   3 of 3 items passed, 12222 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle
            paths, or false paths inside one clock, at flow/constraints/tahoma_tvp_common.sdc:233
    PASS  constrained  33 of 33 items passed, 12226 s
    PASS  clocks       38 of 38 items passed, 12227 s
    PASS  sdc          40 of 40 items passed, 12230 s
    figures: period_ns=0.68 setup_slack_ns=0.005743 hold_slack_ns=0.008248 timed_endpoints=2.5038e+05
             exceptions=21 excepted_endpoints=31536 max_delays_ns=16.36
    SIGNOFF PARTIAL tahoma_tvp (not signed off): 8 passed

Every figure is the same as top-signoff-7's but ``excepted_endpoints``,
which falls from 31,554 to 31,536: the 18 D pins below. The note on line
233 is answered in the design plan (Timing exceptions).

The project's flat timing ran in shift mode at both corners, on
make-signoff-1's sign-off folders of both levels (``make -j2
checks-flat-shift-slow checks-flat-shift-fast`` with ``CHECKS_TOP_OUT`` and
``CHECKS_BLOCK_OUT`` set to them)::

    FIGURE flat_setup_slack_shift_slow_ps 767.13
    FIGURE flat_hold_slack_shift_slow_ps 24.27
    FIGURE flat_setup_slack_shift_fast_ps 1106.93
    FIGURE flat_hold_slack_shift_fast_ps 8.43
    CHECK flat_timing shift_slow PASS
    CHECK flat_timing shift_fast PASS

.. list-table::
   :header-rows: 1

   * - shift mode
     - top-signoff-7 (before)
     - top-signoff-8 (after)
   * - setup, SS / TT / FF
     - +769.0 / +984.8 / +1107.7 ps
     - the same
   * - hold, SS / TT / FF
     - +24.3 / +14.2 / +8.2 ps
     - the same
   * - hold endpoints timed at FF
     - 36,617
     - 36,630
   * - D pins of the 25 flip-flops without SI that have a register path
       timed for hold
     - none (five TAP pins timed from ``jtag_tms`` only, +242.8 ps)
     - 18
   * - closest of those 18, FF / TT / SS
     - none
     - +21.2 / +35.6 / +56.1 ps
   * - flat timing setup, slow / fast
     - +767.13 / +1106.93 ps (top-checks-10)
     - the same
   * - flat timing hold, slow / fast
     - +24.27 / +8.43 ps (top-checks-10)
     - the same

The worst shift hold is still ``s_axis_tdata[49]`` into
``u_stream_in.skid_data[49]`` at the fast corner. The 18 newly checked
D pins, from the fast corner's endpoint list (``timing/shift/FF/sta.tsv``),
in ps::

    21.2  u_core_reset_to_fabric.stage2_n   from stage1_n
    21.9  u_core_reset_to_tck.stage2_n      from stage1_n
    23.4  u_fabric_reset_to_core.stage2_n   from stage1_n
    23.9  u_core_reset_sync.stage2_n        from stage1_n
    24.0  u_tck_reset_sync.stage2_n         from stage1_n
    24.7  u_trst_to_core.stage2_n           from stage1_n
    26.7  u_fabric_reset_sync.stage2_n      from stage1_n
    42.6  u_tap.instruction[0]              from u_tap.ir_shift[0]
    50.9  u_tap.jtag_tdo                    from u_tap.ir_shift[0]
    51.1  u_tap.state[3]                    from u_tap.state[2]
    51.5  u_tap.instruction[1]              from u_tap.ir_shift[1]
    55.9  u_tap.state[0]                    from u_tap.state[2]
    58.7  u_tap.state[1]                    from u_tap.state[2]
    62.5  u_tap.mbist_ctrl                  from u_tap.bist_req
    62.7  u_tap.state[2]                    from u_tap.state[2]
    64.7  u_tap.instruction[2]              from u_tap.ir_shift[2]
    65.6  u_tap.instruction[3]              from u_tap.ir_shift[3]
   149.6  u_tap.test_mode                   from u_tap.dr_shift[0]

The seven ``stage1_n`` have D tied high and no path. No newly checked path
misses, so the ECO has nothing to repair from this change. The flat timing
reports only each session's worst path, which did not move, so it gives no
figure of its own for these pins.

The exception table in the design plan (Timing exceptions) rests on timer
queries on the same layout, in sessions of our own that read sign-off's
database, Liberty and parasitics with the committed constraints:

- Under each mode's case analysis all 27,725 SE pins of the top read 1 in
  shift and 0 in func, and all 3,924 of the tile likewise.
- Every path into a ``tvp_sync`` first stage starts in another clock, and
  the configuration payload (148 registers) is clocked by ``fabric_clk``,
  the status payload (65) and the fail bits (32) by ``core_clk``.
  ``u_ahb_regs.cfg_req`` reaches the core only at ``u_req_sync``, and
  ``jtag_trst_n`` only at the clear pins of ``u_trst_to_core``.
- With test mode's case analysis lifted in func mode, its 41 paths into
  ``tck`` registers meet hold at the fast corner, the closest its own D pin
  at +71.2 ps.

Not run here: the other sign-off groups and the flat timing of the other
modes, since the change touches shift mode only. The fast corner's flat session reads both
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120`` and ``_250407`` (the make
recipe's wildcard; the timer warns that the library already exists), where
sign-off reads only the first. That was so in top-checks-10 too and is not
changed here.

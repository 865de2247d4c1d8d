tile-release-1: the fill tile against the release bars
======================================================

``signoff run signoff/tvp_fill_tile.toml --release -j 3 --out
build/signoff/tile-release`` (signoff 1.6d) on the tile of tile-route-7,
built again from the committed flow on a new machine (the same final
layout, 3,457.3 um2 of cells, setup +15.1 ps and hold +8.8 ps at
sign-off). It took 37 minutes beside the top's flow runs.

::

    PASS  mutants      2 of 2 items passed, 1899 s
            note: survivor 2 (all): rtl/tvp_clock_gate.sv:9: g_lane[0].u_lane.u_clock_gate.test_enable inverted at pin SE of g_lane[1].u_lane.u_clock_gate.u_icg
            note: survivor 6 (all): rtl/tvp_lane.sv:295: reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_lane[1].u_lane.centre_valid
            note: survivor 91 (control): rtl/tvp_fill_tile.sv:86: bit 0 of a constant inverted in 'if (reset) begin', in the logic of step_flush
            note: survivor 95 (control): rtl/tvp_lane.sv:191: bit 0 of a constant inverted in 'gate_count - 1'b1', in the logic of g_lane[0].u_lane.gate_count
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 9 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tvp_fill_tile: 30 passed; not applicable: frozen, macros, antenna, levels

Every check passed, the planted faults and the record of figures among
them. At a release sign-off leaves out the extra bench of the tile's clock
gates (``tvp_tile_clock_tb``), so the two clock-gate mutants that only
that bench kills (the inverted test enable of lane 1's filter gate and the
count in lane 0) survive here, as the two reset mutants that
tb/README.rst argues equivalent do. The mutation bars still pass. The
whole run without the release bars on the same layout (tile-signoff-13)
passed 29 checks, and ``record`` is the one check that only the release
run makes.

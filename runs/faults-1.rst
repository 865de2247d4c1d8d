faults-1: the planted faults of both levels
===========================================

``signoff run signoff/tvp_fill_tile.toml --only faults -j 3`` and the same
for ``signoff/tahoma_tvp.toml``, each with an output folder of its own, on
the build of make-signoff-1 (commit 1c497bb, the same layouts as
tile-signoff-10 and top-signoff-7). Sign-off planted each fault in a copy
of the project, ran its command in a clean copy and in the faulted one,
and caught every fault::

    PASS  faults       4 of 4 items passed, 15 s      (fill tile)
    PASS  faults       6 of 6 items passed, 189 s     (top)

The times below are those of the planting step and of the command in the
faulted copy. The clean copies' commands took about as long, and both
levels' commands ran three at a time.

.. list-table::
   :header-rows: 1

   * - fault
     - planting
     - command
     - what the command printed
   * - ``tile_scan_out_cut``
     - 0.7 s
     - 2.3 s
     - ``FIGURE scan_mismatches 562``, ``CHECK scan_shift tvp_fill_tile FAIL``
   * - ``tile_gate_test_enable``
     - 0.8 s
     - 2.3 s
     - ``FIGURE scan_mismatches 1664``, ``CHECK scan_shift tvp_fill_tile FAIL``
   * - ``tile_lockup_removed``
     - 1.4 s
     - 2.1 s
     - ``FAIL scan:stitched: ... broken: chain 3 ends in luma_weight[52]$_SDFF_PP0_, no lockup latch``
   * - ``tile_all_slvt``
     - 0.1 s
     - 2.5 s
     - ``MISS slvt_cell_pct 100.00 is over 35.0``, ``CHECK cell_mix tvp_fill_tile FAIL``
   * - ``top_tile_scan_out_cut``
     - 1.8 s
     - 16.6 s
     - ``ERROR g_tile[2].u_tile/scan_out[4] reaches no top port through buffers`` (exit 2)
   * - ``top_spine_gate_test_enable``
     - 1.6 s
     - 25.3 s
     - ``FIGURE scan_mismatches 1653``, ``CHECK scan_shift tahoma_tvp FAIL``
   * - ``bank_compare_held``
     - 2.3 s
     - 15.2 s
     - ``CHECK bist_netlist tap PASS`` with bank 5's macro failing March C-
       (without the fault: ``failing macros 0x00000020``)
   * - ``tap_test_mode_code``
     - patch
     - 0.1 s
     - ``FAIL TEST_MODE set by Update-DR``, ``29 passed, 3 failed``
   * - ``tck_reset_sync_bypass``
     - 4.2 s
     - 66.9 s
     - ``BENCH FAIL (4 errors)``: MBIST_CTRL still captures 1 after the reset
       and the run, and the BIST outcome is out of order in the sweep
   * - ``tdo_reset_removed``
     - 2.0 s
     - 9.5 s
     - ``FIGURE xcheck_unknown 29`` (all of them ``jtag_tdo`` under TRST),
       ``CHECK xcheck tahoma_tvp FAIL``

Before the entries were written, the same checks were run by hand on
faults that were then left out. Removing a lockup latch inside a top chain
(``scan_lockup_20_1``, core to fabric, and ``scan_lockup_26_8``, fabric to
TCK) left the top's scan shift passing. So did removing the tile's port
latch from the netlist alone, which the floorplan check then caught in the
DEF. Bypassing the core reset's own synchronizer in the netlist left the
``reset_core`` run, the reset check and the scan shift passing. The TAP's
instruction register with its reset value changed from IDCODE to 0000
passed the ``tap`` run, and rightly so, because the register loads IDCODE
again at the first TCK edge in Test-Logic-Reset. The flat timing and clock
report were not tried, since they need sign-off's run folders.

top-signoff-21: the whole sign-off of the top with the 13-entry skid
=====================================================================

``signoff run signoff/tahoma_tvp.toml -j 10 --record`` (signoff 1.6d) on
top-route-29 after the ECO top-eco-30, at commit 0ae7963 (the bench with
the check of a BIST request just after a core reset, and the power
sources of that floorplan), with tile-signoff-17's report. It took 111
minutes. The project's shift-skew sessions and equivalence ran beside it
with a raised out-of-memory score, since the run before it
(top-signoff-20) was killed by the machine's memory handler while three
flat timing sessions shared the machine. It ended::

    SIGNOFF FAIL tahoma_tvp (not signed off): 27 passed; failed: slack, levels;
    open: ir, goals; not applicable: frozen, antenna, record

Verdict lines as printed, reasons that repeat a pending row shortened::

    PASS  lock, rebuilt, placement, design, structure, grid, bench (16/16),
          coverage (9/9), crossings (17/17), gatesim (22/22), equiv (6/6),
          power, rtl, lvs (7/7), parasitics, corners (17/17), drc, routing (6/6),
          electrical (25/25), exceptions, constrained (33/33), clocks (38/38),
          sdc (40/40), faults (6/6), size (78,735 cells, at most 84,000), macros
    PASS  mutants      all 86.667 % (26 of 30), control 80 % (16 of 20)
    OPEN  ir           drop/VDD 2.4387 %, drop/VSS 2.5781 % (at most 1.6) [tool row]
    FAIL  slack        90 of 99 items passed
            fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
            (capture and bist the same)
            fail output_setup/func/SS: -0.050442 ns, core_rst_n to s_axis_tready; 2 of 484 endpoints miss [open]
            fail output_setup/func/TT: -0.015478 ns [open] (capture and bist the same)
    FAIL  levels       tvp_fill_tile: build/signoff/tvp_fill_tile/report.json says PASS,
                       but changed since: rtl/tvp_tap.sv, rtl/tvp_stream_out.sv, rtl/tahoma_tvp.sv
    OPEN  goals        die_area_um2: 91968 (at most 87650) [open]

Setup inside the top now meets. The worst setup path at the slow corner,
apart from the core reset's port paths, is +6.8 ps from ``s_axis_tvalid``
into the input skid, and at the fast corner +154.5 ps. Hold is +22.1 ps
slow and +7.5 ps fast, in every mode. The ECO took the 20 projection paths
of top-signoff-17 (-12.35 ps) to a pass, so the three pending rows of
setup at the slow corner no longer cover anything and are removed.

The levels check fails because the tile's report predates the RTL of
07e2772. The tile's sign-off runs the top's bench on the top's RTL, so its
report records those files even though the tile's own RTL is unchanged.
The tile's whole run was made again on the present RTL (tile-signoff-18).

Port registers' mean clock arrival, from the clocks check:

=============  ==========  ==========
clock          slow        fast
=============  ==========  ==========
core_clk       368 ps      232 ps
fabric_clk     219 ps      127 ps
tck            184 ps      114 ps
shift_clk      365 ps      230 ps
=============  ==========  ==========

The shift clock's port skew is 181 ps against 250 ps.

Afterwards the tile's whole run passed on the present RTL
(tile-signoff-18), and the top's levels check alone passed with that
report (top-signoff-23). A run of parasitics and slack without the removed
rows (top-signoff-22) was stopped after a few minutes to free the machine
for CI, and a second one beside CI (top-signoff-24) was stopped before
its verdict, so slack has not been judged again without them, and no whole
run has been made after these changes.

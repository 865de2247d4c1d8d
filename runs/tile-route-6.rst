tile-route-6: seven scan chains, and the scan pins inside the pin groups
========================================================================

The RTL moved to seven scan chains a tile (``SCAN_CHAINS_TILE``), and the
flow was run again from synthesis (21,094 cells). Placement stopped in pin
placement::

    [ERROR PPL-0093] Pin group of size 154 does not fit in the constrained region 25.45-44.75 at RIGHT edge on a single metal layer. First pin of the group is core_clk.

Each scan pair had a region of its own, one band of flops tall. With seven
bands, one pair's region lay wholly inside the middle group's stretch and two
more overlapped it, and the placer could no longer keep that ordered group
in one piece. Without the scan regions the same placement passed. The pin
script now puts each pair into the ordered group that covers the middle of
its band, at the matching place in the group, and gives it no region of its
own. That holds for any number of chains.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-5 (8 chains)
     - tile-route-6 (7 chains)
   * - cells after synthesis
     - 21,587
     - 21,094
   * - setup WNS at placement
     - -4.3 ps
     - -30.7 ps
   * - setup WNS, final (flow)
     - +8.7 ps
     - +8.9 ps
   * - hold WNS, final (flow)
     - +9.9 ps
     - +9.8 ps
   * - skew at the registers, slow and fast
     - 11.6 and 13.2 ps
     - 10.6 and 7.0 ps
   * - lockup latches ahead of the register mean, slow
     - about 28 ps
     - about 27 ps
   * - hold buffers
     - 604 (1.6%)
     - 763 (1.9%)
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - cell area
     - 3,483 um2
     - 3,462 um2

The floorplan check passes (16 of 16, chains of 560 and 561, longest hop
19.2 um) and ``make test-checks`` still sees its bad cases fail. The whole
sign-off run (tile-signoff-2) was on the eight-chain layout. This one went
through sign-off's layout, timing, deck, structure and equivalence checks in
tile-signoff-5, with ``--record``::

    PASS  slack        60 of 60 items passed
    PASS  clocks       20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PARTIAL tvp_fill_tile (not signed off): 17 passed

Sign-off read +13.6 ps of setup and +9.7 ps of hold, 33.6 ps of skew, the
lockup latches 26.3 ps ahead of the mean arrival (against 34), 12.2 mW and
0.36% of drop. The bench, coverage, mutant and RTL checks were not run on
this layout; gate simulation, crossings and size are in tile-signoff-6.

In tile-signoff-6 size and crossings passed, and gate simulation of the
final netlist failed from seeds 2 and 3 in every run of the bench::

    [1000] %Error: tvp_stream_out.sv:416: Assertion failed in tahoma_tvp_tb.dut.u_stream_out.tiles_agree: 'assert' failed.

The assertion is judged from the first edges, before the output stream's
reset register holds its value, and the tiles' ``out_valid`` registers start
at random. The synthesized netlist fails the same way from seeds 4 and 6,
and equivalence proves the final netlist equal to it, so the draw and not
the layout decides which seeds fail. The miss stands in ``signoff/pending``
until the assertion waits for the reset.

top-place-8: a taller band and the output stage under its lanes
================================================================

This run also took the RTL with 49 chains of the top's own, which brings
them to 565 and 566 flops, within 1.1% of the tile's 561.

With the channels free of rows, their height is of no use to cells, so
top-place-8 held them at their least (2.16 um) and gave the spare 4.3 um to
the band, now 19.44 um. It also held each side's output stage in the band
under that side's tiles: the two output words and the half-lane selects of
lanes 0 to 7 in the west, those of lanes 8 to 15 and the handshake's
registers in the east, about 480 cells in 60.5 x 21.6 um each. One region a
side leaves the placer room that a region a lane (top-place-6) did not.

Timing met in every mode at the slow corner, with scan flops, clock gates,
5% OCV and the uncertainty in, on ideal clocks:

::

    func     core_clk      +8.1 ps  g_bank[29] write mask into its macro
             fabric_clk  +499.9 ps  bus_word to ahb_hrdata
             tck        +9058.3 ps  jtag_tms to the TAP
             resets        +64.3 ps  core_rst_n to m_axis_tvalid
    shift    shift_clk   +776.4 ps  tile t4's chain to scan_out[77]

capture and bist read the same as func. At the 40% output budget the shift
path would have been 224 ps short, which is why the scan outputs take 20%.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-7
     - top-place-8
   * - func setup WNS, slow
     - -51.1 ps
     - +8.1 ps
   * - func setup TNS
     - -0.35 ns
     - 0
   * - shift setup WNS
     - +513 ps
     - +776 ps
   * - hold WNS, fast, func / bist (before the tree)
     - +1.9 / -2.2 ps
     - +4.0 / -1.1 ps
   * - global route overflow (adjusted)
     - 62,007
     - 32,257
   * - largest overflow on an edge, H / V
     - 47 / 27
     - 22 / 14
   * - own cell area
     - 18,648 um2
     - 18,311 um2

The overflow left lies in the spine's middle, densest where the output
transport turns into the band at the spine's south end, and was not worked
on further here. The flow's own summary still read -154 ps on the scan
crossings, because the stage's SDC lacked their bounds; the next run
writes the SDC that the repair reads back as the stage's.

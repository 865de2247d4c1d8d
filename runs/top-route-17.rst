top-route-17: the mended top RTL on release 1.0's floorplan
==========================================================

The first layout of the top after the stall, BIST, COMMIT and reset-copy
mends, with 58 chains of the top's own flops (``make synth floorplan place
cts route final``, 6 threads, from an empty build on a new machine, the
tile rebuilt from its unchanged RTL). The 24-entry skid adds about 4,900
flip-flops and their clock gates, so synthesis gives 86,498 cells
(32,862 registers) and the floorplan, sized from that area at 56%, grows
from 240.57 x 385.02 um to 247.37 x 395.82 um (97,916 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
   * - placement, after repair
     - -24.2 ps
     - +1.2 ps
   * - clock tree
     - +12.9 ps
     - +10.0 ps
   * - global route, after repair
     - -56.7 ps (TNS -15.1 ns)
     - +3.9 ps
   * - final, extracted
     - -45.9 ps (TNS -3.68 ns)
     - -1.4 ps

Global routing left 1 track over, and the router finished with no
violation. At the final stage 261 endpoints missed setup at the slow
corner, 228 of them from ``u_stream_in.beat_data`` into the projection's
products, for example::

    u_stream_in.beat_data[135] -> u_project.product_y[3][7]   -45.9 ps
    u_stream_in.beat_data[50]  -> u_project.product_x[1][16]  -43.5 ps

The path crosses about 300 um of wire through eight buffers. The cells'
centres after routing show why:

::

    u_stream_in            321 cells   centre (104.5,  32.6)   in the band
    u_project            1,448 cells   centre (115.8, 338.0)
    u_scatter_bus        1,779 cells   centre (128.0, 341.5)
    u_stream_out skid   12,064 cells   centre (123.6, 185.6)   y 3 to 346

The skid storage now fills the spine's south end, where release 1.0 kept
both the 13-entry skid and the projection, and the placer moved the
projection to the north end. That is the trade that top-place-14 found at
the 62% outline. The next run holds the projection in the band beside the
input stream (top-route-18).

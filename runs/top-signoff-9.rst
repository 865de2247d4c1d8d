top-signoff-9: the whole sign-off run on top-route-11
=====================================================

``signoff run signoff/tahoma_tvp.toml -j 6`` on top-route-11's final
layout (no ECO: the flow's final report read setup +12.6 ps and hold +8.4
ps). It read the tile's run of the same tile layout (tile-signoff-10) and
took over two and a half hours on a machine shared with the tile's sign-off run and the
local CI. A second top run of top-route-10 beside it was ended by the
kernel for lack of memory after 35 minutes, so two top runs do not fit on
this machine together.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      1 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 117 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  structure    7 of 7 items passed, 164 s
    PASS  grid         7 of 7 items passed, 289 s
    PASS  crossings    17 of 17 items passed, 1525 s
    PASS  lvs          7 of 7 items passed, 1966 s
    PASS  power        5 of 5 items passed, 2524 s
    PASS  macros       11 of 11 items passed, 2814 s
    PASS  coverage     9 of 9 items passed, 2827 s
    OPEN  ir           0 of 2 items passed, 3028 s
    PASS  equiv        6 of 6 items passed, 3180 s
    PASS  bench        16 of 16 items passed, 3346 s
    PASS  rtl          6 of 6 items passed, 3720 s
    PASS  gatesim      22 of 22 items passed, 5170 s
    PASS  parasitics   3 of 3 items passed, 5988 s
    PASS  electrical   25 of 25 items passed, 5990 s
    PASS  slack        96 of 96 items passed, 6008 s
    PASS  corners      17 of 17 items passed, 6014 s
    PASS  routing      6 of 6 items passed, 6172 s
    PASS  exceptions   3 of 3 items passed, 8770 s
    PASS  constrained  33 of 33 items passed, 8773 s
    PASS  clocks       38 of 38 items passed, 8774 s
    PASS  sdc          40 of 40 items passed, 8777 s
    PASS  drc          3 of 3 items passed, 8893 s

What failed, or must fail, and why:

* ``rebuilt``: the committed views were still top-route-10's when the run
  started. ``make handoff-views`` then copied top-route-11's, and
  top-signoff-10 (``--only rebuilt,faults``) passes 5 of 5.
* ``faults`` (not yet reported when this was written): the run holds the
  entries as they stood at its start, and the scan-shift faults there read
  the stitch's chain lists,
  which the scan shift no longer takes since it reads the hand-off's chain
  definitions. With the entries changed to the hand-off's netlist and
  definitions, top-signoff-10 catches all six faults, the chain cut at tile 2 now by 603 mismatches in the scan shift.
* ``ir``: open under the tool row (2.48% on VDD and 2.54% on VSS, each
  macro counted at about 9.7 mW); the project's estimate at 1.6 mW a macro
  is top-ir-2.

The run had not ended when this record was written: its last checks,
mutants among them, were still running, and its verdict was not seen.

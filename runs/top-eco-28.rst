top-eco-27 to -29: the ECO on the mended top's layout
=====================================================

The top was built again from an empty stage chain at commit 2a1d115
(top-route-27), since the constraints had changed after top-route-26 (the
test-mode exception from ``core_rst_n`` to the AHB read data was taken
out, because sign-off found no path under it). The final DEF equals
top-route-26's line for line, dates aside, so top-signoff-13's report and
its extraction of the slow and fast corners describe it, and the ECO stage
(``make eco LEVEL=tahoma_tvp SIGNOFF_OUT=build/signoff/tahoma_tvp``) read
them.

top-eco-27: the stage as it stood
---------------------------------

The stage added the two port buffers (``scan_out[43]``, ``scan_out[45]``),
then ran ``repair_design`` and the timing repair. ``repair_design`` found
90 long wires on the incremental global routes and buffered 77 nets, among
them the skid's reads into the output words, with chains of four BUFx2::

    eco before:  worst slack max -115.2   tns max -1135.2
    eco after:   worst slack max -183.9   tns max -8337.9

    u_stream_out.read_select[12] to u_stream_out.g_skid[11].g_out[1].word[12]
        load_slew99502 .. load_slew99505 (BUFx2)   +238 ps    -183.9 ps

Slew and load are sign-off's electrical check, which had only the two port
buffers to ask for, so the stage no longer runs ``repair_design``
(commit 1708949).

top-eco-28: port buffers and timing repair
------------------------------------------

::

    eco: 2 ports buffered
    Resized 30 instances: 21 up, 0 up match, 2 down, 7 VT
    Unable to repair all setup violations.
    eco: 87 nets routed again          (0 router violations)
    eco after:   worst slack max -111.4   worst slack min 8.9   tns max -1303.6

The projection path that missed by 46.4 ps in top-signoff-13 closes. The
worst inside the top is now a skid read (-23.3 ps in the flow's
extraction). A sign-off run of parasitics, slack and electrical alone on
this layout, stopped once its timing runs had ended, read::

    func SS   output setup  core_rst_n to s_axis_tready   -57.6 ps
              output setup  core_rst_n to m_axis_tvalid   -43.0 ps
              setup  read_select[13] to g_skid[0].g_out[0].word[8]   -24.7 ps
              97 internal endpoints below 0, all skid reads
    func TT, FF   only the core reset's port paths
    shift         no miss

The skid reads leave the read select at about 430 ps of clock latency and
arrive at output words whose gated clock comes about 60 ps earlier, over a
route of ten buffers from the read gates across the band: the repair can
only size cells there.

top-eco-29: the repair told to go on
------------------------------------

The repair's log of -28 says it stopped where further steps gained less
than they cost, with the core reset's port paths, which no change inside
the top can meet, as its worst endpoint. The router's own settings to go
on past an unreachable worst path and to price period at 20 times area
gave::

    Resized 26 instances
    A few ends lie far behind all others; they were set apart, so that the others could meet.
    eco after:   worst slack max -111.4   tns max -1330.7   (-22.6 ps inside the top)

No gain, so the settings were not kept; the stage was run again as in -28
and gave the same layout (the hand-off views equal those committed from
-28). top-signoff-14 judges that layout.

Three attempts have now been made at the skid's reads: each lane's own
copy of the read select (commit 9fd4964, top-route-20 to -25, whose
layouts did not route clean, runs/top-route-22.rst), the ECO's repair in
-28, and the repair told to go on in -29.

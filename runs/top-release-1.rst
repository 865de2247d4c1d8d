top-release-1: the top against the release bars
================================================

``signoff run signoff/tahoma_tvp.toml --release -j 12 --out
build/signoff/top-release`` (signoff 1.6d) in the clean checkout of
make-signoff-2 (commit 52c8148), on the same final layouts that
top-signoff-11 and tile-signoff-14 judged. It ran after make-signoff-2
had ended, beside a run of the reset sweep's bad cases, and took
93 minutes.

::

    FAIL  ir           0 of 2 items passed, 3476 s
    PASS  slack        96 of 96 items passed, 3709 s
    PASS  mutants      2 of 2 items passed, 4193 s
    FAIL  goals        1 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 158 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL tahoma_tvp (not signed off): 30 passed; failed: ir, goals; not applicable: frozen, antenna

At a release nothing may stay open, so the two items that
top-signoff-11 reports as open under their pending rows fail here:
sign-off's own drop (2.44% and 2.52%, the ``tool:`` row on the macros'
power) and the die-area goal (92,624 um2 against 87,650 um2). Every other
check passes as in top-signoff-11, and ``record``, which only a release
run makes, passes 19 of 19 against runs/signoff.csv. The top is not signed
off, and release 1.0 ships with these two items listed in
``signoff/pending``.

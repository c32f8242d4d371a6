.. ----------------------------------------------------------------
.. r10-release.rst : release 1.0 from a clean checkout
.. ----------------------------------------------------------------

R13 Release 1.0
===============

Release 1.0 is commit c9aa7da, the two-lane design of R12 with its
documents. R13 is ``make signoff`` in a fresh clone of that commit with an
empty home folder and an empty build folder, on eight threads. It rebuilt
everything from the committed files, ran the project's own checks, and
then the whole sign-off run with the figures of runs/signoff.csv (written
by R12) as the record. It took 2,441 s (41 minutes), and the clone's
tracked files were unchanged afterwards (the regenerated loop report
equals the committed one).

The steps and their times are given below::

    model-test             PASS    12 s
    lanes                  PASS   134 s
    finish                 PASS   166 s
    check-final            PASS    48 s
    equiv                  PASS    30 s
    scan-sim               PASS    18 s
    xprop                  PASS     0 s
    views                  PASS    30 s
    views-fails            PASS     2 s
    loop-report            PASS    21 s
    signoff-run            PASS  1980 s

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bunburia_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures equal R12's (setup +15.0 ps at SS, hold +5.4 ps at FF, 1,637
symbol cycles at two lanes, 40 cycles of loop latency, 94.0 mW). The lock
check was not applicable in the clone, because the locked limits are
compared only where their source folder lies beside the checkout; in the
working checkout the same check passed in R11 and R12, and the clone's
limits file is the committed copy.

Release bars
------------

``signoff run signoff/bunburia_ftl.toml --release`` was then run on the
same build. It took 1,926 s, and its report holds release = true and the
verdict below, with the same figures::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bunburia_ftl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.0 is therefore signed off. Nothing was open, so the release
bars had no pending row to refuse.

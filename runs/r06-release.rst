.. ----------------------------------------------------------------
.. r06-release.rst : make signoff from a clean checkout
.. ----------------------------------------------------------------

R09 Release Run
===============

R09 is ``make signoff`` run in a fresh clone of commit 0ad9328 with an
empty home folder and an empty build folder, on eight threads. It rebuilt
everything from the committed files, ran the project's own checks, and
then the whole sign-off run with the committed figures in runs/signoff.csv
as the record. It took 44 minutes, and the clone's tracked files were
unchanged afterwards (the regenerated loop report equals the committed
one).

The steps and their times are given below::

    model-test             PASS    11 s
    lanes                  PASS   109 s
    finish                 PASS   180 s
    check-final            PASS    52 s
    equiv                  PASS    33 s
    scan-sim               PASS    22 s
    xprop                  PASS     0 s
    views                  PASS    33 s
    loop-report            PASS    26 s
    signoff-run            PASS  2182 s

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bunburia_ftl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    10 passed, 0 failed

Every figure equals R08's (setup +18.2 ps at SS, hold +6.8 ps at FF,
95,028 synthesized cells, 109.5 mW). The same commit's CI, run in a
fresh clone without the platform's environment variables, passed its ten
steps in about 17 minutes.

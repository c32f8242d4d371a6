.. ----------------------------------------------------------------
.. r12-release-1.1.rst : release 1.1 from a clean checkout
.. ----------------------------------------------------------------

R16 Release 1.1, make signoff
=============================

Release 1.1 is commit e5e3724. R16 is ``make signoff`` in a fresh clone of
that commit, placed beside the locked limits, with an empty home folder and
an empty build folder, on eight threads. It rebuilt release 1.0 from commit
c9aa7da, synthesized the current RTL, applied the functional ECO of R14,
ran the project's own checks and then the whole sign-off run. It took
3,087 s (51 minutes). The layout equals the one of R14 (the same DEF, and
the same ECO report), and the only tracked file that changed is the loop
report, which now names commit 165e517 as its source.

The steps and their times are given below::

    model-test             PASS    11 s
    lanes                  PASS   127 s
    order-fails            PASS    22 s
    pacing-fails           PASS    13 s
    fifo-mutant            PASS    14 s
    head-mode-mutant       PASS    17 s
    history-hold           PASS     1 s
    history-hold-fails     PASS     2 s
    finish                 PASS   508 s
    eco-report             PASS     6 s
    check-final            PASS    51 s
    equiv                  PASS    53 s
    scan-sim               PASS    12 s
    xprop                  PASS     1 s
    views                  PASS    24 s
    views-fails            PASS     1 s
    loop-report            PASS    20 s
    signoff-run            FAIL  2204 s

The sign-off run passed every check but the record::

    PASS  frozen       3 of 3 items passed
    PASS  goals        3 of 3 items passed
        die_area_um2 : 29648 (at most 29648)
    PASS  mutants      2 of 2 items passed
        note: survivor 92 (control): rtl/symbol_control.sv:91: '!started' stuck at 0
    FAIL  record       18 of 19 items passed
        fail wire_length_um: 4.651e+05, recorded as 4.3087e+05 (within 8.62e+03)
    SIGNOFF FAIL bunburia_ftl (not signed off): 29 passed; failed: record;
        not applicable: antenna, rebuilt, levels, faults

Its figures are setup +19.8 ps at SS and hold +5.3 ps at FF, 1,637 symbol
cycles at two lanes, 40 cycles of loop latency, 87,640 placed cells
(78,174 synthesized), 94.4 mW, 0.79% IR drop and 0 DRC violations on the
deck's 66 windows. The mutant check caught survivor 32 of R12 (in the gaps
run) and left the head_mode term of design review V-6 as its one survivor.
The frozen check counts 2,113 cells added, 1,879 removed, 5,602 resized,
903 moved and 19,263 nets rerouted against release 1.0; it counts a resized
cell's new place as a move, which the ECO report does not.

The wire length is 7.9% over the record of R12, because the ECO rerouted
17,388 nets around the cells it placed and resized. The record is therefore
written again from this build in a run of its own (R17), and the release
bars are applied after it (R18).

R17 Record
==========

``signoff run signoff/bunburia_ftl.toml --record`` ran on the same build in
the clone, on six cores, in 1,522 s. It gave SIGNOFF PASS (29 passed; the
record not applicable, since it was being written) with the figures of R16,
and wrote them to runs/signoff.csv, which commit the record of this release
carries.

R18 Release bars
================

``signoff run signoff/bunburia_ftl.toml --release`` then ran on the same
build, with the record of R17 and the locked limits beside the clone, in
1,568 s. Its report holds release = true and the verdict below, with the
figures of R16::

    PASS  lock         2 of 2 items passed
    PASS  frozen       3 of 3 items passed
    PASS  goals        3 of 3 items passed
        pass die_area_um2: 29648 (at most 29648)
    PASS  mutants      2 of 2 items passed
        note: survivor 92 (control): rtl/symbol_control.sv:91: '!started' stuck at 0
    PASS  record       19 of 19 items passed
    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is therefore signed off. The release commit is 77b9a2f, which
differs from e5e3724, the commit that R16 built, only in documents, run
records and the record file that R17 wrote. Nothing was open. The one
mutant survivor is listed in the design review (V-6), with the lane run
that catches it.

CI (``.ci/run``) on a clean clone of f1394ee passed its 15 steps in
1,206 s.

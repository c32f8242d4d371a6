.. ----------------------------------------------------------------
.. README.rst : table of layout and sign-off runs
.. ----------------------------------------------------------------

Runs
====

Every run that decided something has a short record in this folder. The
table below gives each run's figures at the stage it reached. Slack is in
ps at SS for setup and at FF for hold (placement: SS, before the clock
tree), area is the standard-cell area of the synthesized netlist in um2,
the cells column counts synthesized cells, and power is the sign-off
estimate at the workload in mW, where the run gave one. In a route or eco
row the DRC column counts the router's own violations. In a sign-off row
it counts what the kit's deck found in the windows that the sign-off
command drew, 66 of the block's 330 windows and 74 of the derivative's
368, and the rest of the die was not checked by the deck. No sign-off run
checked antennas, because the kit has no antenna rules.

====  ======================  =======  =====  =====  =====  ========  ===  =====  =====  =====
Run   Record                  Stage    WNS    TNS    Hold   Overflow  DRC  Area   Cells  Power
====  ======================  =======  =====  =====  =====  ========  ===  =====  =====  =====
R01   r01-trial.rst           place    -58.3  -7737  -14.6  n/a       n/a  13132  95280  n/a
R02   r02-adders.rst          place    -29.0  -1305  -14.5  n/a       n/a  11718  84055  n/a
R03   r02-adders.rst          place    +14.4  0      -14.3  n/a       n/a  12856  93776  n/a
R04   r03-first-route.rst     route    +11.3  0      +4.6   0         0    12822  93592  n/a
R05   r04-signoff-1.rst       signoff  +14.8  0      +6.8   0         13   12822  93592  n/a
R06   r05-signoff-2.rst       route    +15.1  0      +7.1   0         0    13107  95040  n/a
R07   r05-signoff-2.rst       signoff  +18.2  0      +6.8   0         0    13107  95028  n/a
R08   r05-signoff-2.rst       signoff  +18.2  0      +6.8   0         0    13107  95028  n/a
R09   r06-release.rst         signoff  +18.2  0      +6.8   0         0    13107  95028  109.5
R10   r07-lane-counts.rst     place    +18.2  0      n/a    n/a       n/a  10838  77669  n/a
R11   r09-two-lanes.rst       signoff  +15.0  0      +4.3   0         0    10838  77657  n/a
R12   r09-two-lanes.rst       signoff  +15.0  0      +5.4   0         0    10838  77657  94.0
R13   r10-release.rst         signoff  +15.0  0      +5.4   0         0    10838  77657  94.0
R14   r11-functional-eco.rst  eco      +14.2  0      +7.6   281       0    10751  78186  n/a
R15   r11-functional-eco.rst  signoff  +20.2  0      +4.6   0         0    10751  78186  95.7
R16   r12-release-1.1.rst     signoff  +19.8  0      +5.3   0         0    10751  78186  94.4
R17   r12-release-1.1.rst     signoff  +19.8  0      +5.3   0         0    10751  78186  94.4
R18   r12-release-1.1.rst     signoff  +19.8  0      +5.3   0         0    10751  78186  94.4
R19   r13-power-measure.rst   power    n/a    n/a    n/a    n/a       n/a  10751  78186  94.4
R20   r14-release-1.2.rst     route    +19.3  0      +8.2   0         0    10825  77259  52.05
R21   r14-release-1.2.rst     signoff  +20.1  0      +7.7   0         0    10825  77247  53.45
R22   r14-release-1.2.rst     signoff  +20.1  0      +7.7   0         0    10825  77247  53.45
R23   r14-release-1.2.rst     signoff  +20.1  0      +7.7   0         0    10825  77247  53.45
R24   r15-clock-tree.rst      signoff  +19.2  0      +7.2   0         0    10825  77247  51.08
R25   r16-release-1.3.rst     route    +19.7  0      +8.1   0         0    10763  77641  n/a
R26   r16-release-1.3.rst     signoff  +23.6  0      +6.5   0         0    10763  77629  51.46
R27   r16-release-1.3.rst     signoff  +23.6  0      +6.5   0         0    10762  77495  51.46
R28   r16-release-1.3.rst     signoff  +23.6  0      +6.5   0         0    10763  77629  51.46
R29   r16-release-1.3.rst     signoff  +23.6  0      +6.5   0         0    10763  77629  51.46
R30   r17-release-1.4.rst     signoff  +22.6  0      +7.6   0         0    11078  79934  52.03
R31   r17-release-1.4.rst     route    +18.2  0      +8.2   0         0    11158  80321  n/a
R32   r17-release-1.4.rst     signoff  +24.0  0      +7.3   0         0    11158  80309  51.83
R33   r17-release-1.4.rst     signoff  +24.0  0      +7.3   0         0    11158  81074  51.83
R34   r17-release-1.4.rst     signoff  +24.0  0      +7.3   0         0    11158  80309  51.83
R35   r17-release-1.4.rst     signoff  +24.0  0      +7.3   0         0    11158  80309  51.83
R36   r18-derivative.rst      signoff  +20.8  0      +7.5   0         0    13263  96156  79.29
R37   r18-derivative.rst      signoff  +20.8  0      +7.5   0         0    13263  96156  79.29
R38   r18-derivative.rst      signoff  +20.8  0      +7.5   0         0    13263  96156  79.29
R39   r18-derivative.rst      signoff  +24.0  0      +7.3   0         0    11158  80309  51.83
R40   r19-release-1.5.rst     signoff  +24.0  0      +7.3   0         0    11158  80309  88.41
R41   r19-release-1.5.rst     signoff  +20.8  0      +7.5   0         0    13263  96156  90.04
R42   r19-release-1.5.rst     signoff  +20.8  0      +7.5   0         0    13263  96717  79.29
R43a  r19-release-1.5.rst     signoff  +20.8  0      +7.5   0         0    13263  96156  79.29
R43b  r19-release-1.5.rst     signoff  +20.8  0      +7.5   0         0    13263  96156  90.04
R43c  r19-release-1.5.rst     signoff  +20.8  0      +7.5   0         0    13263  96717  79.29
R44a  r19-release-1.5.rst     signoff  +24.0  0      +7.3   0         0    11158  80309  51.83
R44b  r19-release-1.5.rst     signoff  +24.0  0      +7.3   0         0    11158  80309  88.41
R44c  r19-release-1.5.rst     signoff  +24.0  0      +7.3   0         0    11158  81074  51.83
R45   r20-release-1.6.rst     signoff  n/a    n/a    n/a    n/a       n/a  11347  81060  n/a
R46   r20-release-1.6.rst     signoff  +27.2  0      +7.4   0         0    13368  95725  79.20
R47   r20-release-1.6.rst     signoff  +21.8  0      +7.2   0         0    11347  81060  51.91
R48   r20-release-1.6.rst     signoff  +21.4  0      +7.9   0         0    13368  95725  79.75
R49a  r20-release-1.6.rst     partial  +21.8  0      +7.2   0         n/a  11347  81060  88.53
R49b  r20-release-1.6.rst     partial  +21.8  0      +7.2   0         n/a  11278  80225  51.91
R49c  r20-release-1.6.rst     partial  +21.4  0      +7.9   0         n/a  13368  95725  90.33
R49d  r20-release-1.6.rst     partial  +21.4  0      +7.9   0         n/a  13512  97647  79.75
R50a  r20-release-1.6.rst     signoff  +21.8  0      +7.2   0         0    11347  81060  51.91
R50b  r20-release-1.6.rst     signoff  +21.8  0      +7.2   0         0    11347  81060  88.53
R50c  r20-release-1.6.rst     signoff  +21.8  0      +7.2   0         0    11278  80225  51.91
R51a  r20-release-1.6.rst     signoff  +21.4  0      +7.9   0         0    13368  95725  79.75
R51b  r20-release-1.6.rst     signoff  +21.4  0      +7.9   0         0    13368  95725  90.33
R51c  r20-release-1.6.rst     signoff  +21.4  0      +7.9   0         0    13512  97647  79.75
R52a  r20-release-1.6.rst     eco      +22.7  0      +8.1   0         0    11347  81060  n/a
R52b  r20-release-1.6.rst     eco      +18.2  0      +8.1   0         0    13368  95725  n/a
R54a  r21-respin-1.6.rst      signoff  +24.9  0      +7.5   0         n/a  11347  81060  51.83
R54b  r21-respin-1.6.rst      signoff  +24.5  0      +7.6   0         n/a  13368  95725  79.61
R54c  r21-respin-1.6.rst      signoff  +24.9  0      +7.5   0         n/a  11347  81060  88.28
R54d  r21-respin-1.6.rst      signoff  +24.9  0      +7.5   0         n/a  11278  80225  51.83
R54e  r21-respin-1.6.rst      signoff  +24.5  0      +7.6   0         n/a  13368  95725  90.06
R54f  r21-respin-1.6.rst      signoff  +24.5  0      +7.6   0         n/a  13512  97647  79.61
R55a  r21-respin-1.6.rst      signoff  +24.9  0      +7.5   0         0    11347  81060  51.83
R55b  r21-respin-1.6.rst      signoff  +24.9  0      +7.5   0         0    11347  81060  88.28
R55c  r21-respin-1.6.rst      signoff  +24.9  0      +7.5   0         0    11278  80225  51.83
R56a  r21-respin-1.6.rst      signoff  +24.5  0      +7.6   0         0    13368  95725  79.61
R56b  r21-respin-1.6.rst      signoff  +24.5  0      +7.6   0         0    13368  95725  90.06
R56c  r21-respin-1.6.rst      signoff  +24.5  0      +7.6   0         0    13512  97647  79.61
R57a  r22-release-1.7.rst     eco      +11.8  0      +8.2   0         0    11284  80246  n/a
R57b  r22-release-1.7.rst     eco      +15.9  0      +8.1   0         0    13394  96013  n/a
R58   r22-release-1.7.rst     eco      +14.2  0      +8.1   0         0    13394  96013  n/a
R59a  r22-release-1.7.rst     eco      +11.8  0      -6.2   0         0    11284  80246  n/a
R59b  r22-release-1.7.rst     eco      +14.8  0      +7.5   0         0    13394  96013  n/a
R60a  r22-release-1.7.rst     eco      +11.8  0      +8.2   0         0    11284  80246  n/a
R60b  r22-release-1.7.rst     eco      +16.4  0      +8.1   0         0    13394  96013  n/a
R61a  r22-release-1.7.rst     signoff  +15.4  0      +7.7   0         n/a  11284  80246  51.58
R61b  r22-release-1.7.rst     signoff  +18.8  0      +7.3   0         n/a  13394  96013  79.39
R61c  r22-release-1.7.rst     signoff  +15.4  0      +7.7   0         n/a  11284  80246  88.10
R61d  r22-release-1.7.rst     signoff  +15.4  0      +7.7   0         n/a  11309  80480  51.58
R61e  r22-release-1.7.rst     signoff  +18.8  0      +7.3   0         n/a  13394  96013  90.19
R61f  r22-release-1.7.rst     signoff  +18.8  0      +7.3   0         n/a  13428  96672  79.39
R62a  r22-release-1.7.rst     signoff  +15.4  0      +7.7   0         0    11284  80246  51.58
R62b  r22-release-1.7.rst     signoff  +15.4  0      +7.7   0         0    11284  80246  88.10
R62c  r22-release-1.7.rst     signoff  +15.4  0      +7.7   0         0    11309  80480  51.58
R63a  r22-release-1.7.rst     signoff  +18.8  0      +7.3   0         0    13394  96013  79.39
R63b  r22-release-1.7.rst     signoff  +18.8  0      +7.3   0         0    13394  96013  90.19
R63c  r22-release-1.7.rst     signoff  +18.8  0      +7.3   0         0    13428  96672  79.39
====  ======================  =======  =====  =====  =====  ========  ===  =====  =====  =====

R05 was the first whole sign-off run on R04's layout, with the 13 DRC markers of its record; a
partial run on the next layout is described there too. The cell count of R06 and later is that of the
frozen RTL; the sign-off runs count 95,028 synthesized cells of the same netlist after their own read.

R01 to R09 are runs of the eight-lane design (RTL frozen at d0f93dd). R10 measured every lane count
and its row gives the two-lane count that was chosen, and R11 and R12 are whole sign-off runs of the
two-lane design (RTL frozen at b1bbbb8), R12 with the ECO stage of r08-eco.rst and ``--record``.
R13 is the release run of release 1.0 (commit c9aa7da) from a clean clone, with ``--release`` after it.

R14 is the functional ECO that carries the cut-symbol fix (RTL of 0d28fdf)
into the release 1.0 database; its overflow is that of an incremental
global route which the detailed route closed with no violation. R15 laid
the same RTL out afresh on the release 1.0 floorplan for comparison and was
not taken. Both records are in r11-functional-eco.rst.
R16 is ``make signoff`` of release 1.1 (commit e5e3724) from a clean clone; it
failed only the record, which R17 writes again. R17 wrote the record from the same
build and gave SIGNOFF PASS. R18 applied the release bars to
that build and gave SIGNOFF PASS: release 1.1 is commit 77b9a2f.
R19 is the sign-off command's power group alone on the release 1.1 layout,
which takes the power of release 1.1 apart before its macros' clocks are
gated. R20 is three layouts of the gated design, laid out afresh, each
with its power; its row gives R20c, whose RTL was kept. R21 lays release
1.2 out with the pins of release 1.1 and gives SIGNOFF PASS with
``--record``; its power is 53.45 mW.
R22 is ``make signoff`` of release 1.2 (commit 1c8b576) from a clean clone,
with SIGNOFF PASS and the record of R21 met, and R23 applied the release
bars to that build.
R24 redoes the release 1.2 layout from its clock tree on with a skew limit
of 30 ps, and its sign-off row is that of the timing, clock and power
groups alone. R25 is four layouts of release 1.3 with spare cells; its row
gives R25d, the one taken, at the end of the flow. R26 writes the record
of release 1.3 from that layout with ``--record``, and R27 is the sign-off
run of its metal revision 1, with a configuration of its own. R28 is
``make signoff`` of release 1.3 (commit 8244958) from a clean clone, with
both sign-off runs at SIGNOFF PASS and the records of R26 and R27 met, and
R29 applied the release bars to that build.
R30 is the first whole sign-off run of release 1.4, which failed the reset
crossing and the record. R31 is the layout after the synthesis fix, with
the flow's own figures, on which the crossing check passed and the power
during a memory test was measured (88.41 mW over the test window). R32
writes the record of release 1.4 from that layout with ``--record``, and
R33 is the sign-off run of its metal revision 1.
R34 is ``make signoff`` of release 1.4 (commit f7c9628) from a clean
clone, with both sign-off runs at SIGNOFF PASS and the records of R32 and
R33 met, and R35 applied the release bars to that build.
R36 is the first whole sign-off run of the eight-lane derivative bunburia_ftl8, on its frozen
layout; it failed only the record, which a new design lacks before a run with ``--record``.
R37 wrote the derivative's record from the committed sources and gave SIGNOFF PASS. R38 is
``make signoff-ftl8`` from a clean clone of commit 247e19a, which built the same layout and met that
record. R39 is ``make signoff`` of the block in the same clone, with both sign-off runs at
SIGNOFF PASS and release 1.4's digests kept.
R40 and R41 are the whole sign-off runs of the block's and the derivative's memory-test windows
with ``--record``; their power column is that of the window. R41 failed only the frozen check,
whose start was then the released layout itself. R42 is the whole run of the derivative's metal
revision 1 with ``--record``.
R43 and R44 are the release runs of release 1.5 (commit 87dc8d3) in one clean clone: ``make
signoff-ftl8`` with the derivative's layout, memory-test window and metal revision (R43a to R43c),
and ``make signoff`` with the block's (R44a to R44c), every whole run with ``--release`` and each
giving SIGNOFF PASS.
R45 to R49 are the runs of release 1.6, whose layouts are respun. From R45 on the area column is
the Liberty area of every cell of the synthesized netlist, which gives 11,300.5 um2 for the netlist
of release 1.5 (listed as 11158 above). R45 was stopped, once by the out-of-memory killer and once
on R46's finding; R46 failed the electrical check on ring inputs whose port buffers the setup repair
had removed. R47 and R48 are the whole runs of the final layouts with ``--record``, which failed only
the crossing check of the shift mode, mended in the configuration. R49a to R49d renewed the records
of the block's window and metal revision and the derivative's with the timing, layout and power
checks only (partial runs); the routing check of R49d was stopped by the out-of-memory killer.
R50a and R51a are the whole runs of both layouts in the release build of release 1.6 (commit
243d9b9), R50b and R51b those of their memory-test windows and R50c and R51c those of their metal
revisions, each with SIGNOFF PASS. R52a (block) and R52b (derivative) are the trial layouts of an SRAM gate tap aimed ahead of the
registers, at four threads, with the flow's own figures after the ECO stage; they are not released.
R53 to R56 are the runs of the second build of release 1.6 (runs/r21-respin-1.6.rst), in
which the SRAM macro clock gates keep their tied-low
test enable and each SRAM gate's tap is aimed ahead of the registers. R53 is the layout check on the
first build's layouts, which has no row. R54a to R54f renewed the records of the block, the
derivative, the block's window and metal revision and the derivative's with the timing, layout and
power checks only (partial runs, no DRC), in that order.
R55a to R55c and R56a to R56c are the release runs of commit 1e14ad9 in one clean clone: the
block's layout, memory-test window and metal revision in ``make signoff``, and the derivative's in
``make signoff-ftl8``, every whole run with ``--release`` and each giving SIGNOFF PASS.
R57 to R63 are the runs of release 1.7 (runs/r22-release-1.7.rst). R57a and R57b lay out the new
netlists with the flow of release 1.6, R58 (derivative only), R59a and R59b and R60a and R60b are
the three SRAM clock trials, and R60 is the released layout, whose block equals R57a; their rows
give the flow's own figures after the ECO stage. R61a to R61f renewed the records of the block, the
derivative, the block's window and metal revision and the derivative's, with the timing, layout and
power checks only (partial runs, no DRC); R61d and R61f took their size and power figures from a
second partial run, after the metal revision's sources were patched again.
R62a to R62c and R63a to R63c are the release runs of commit 6bdc8f6 in one clean clone: the
block's layout, memory-test window and metal revision in ``make signoff``, and the derivative's in
``make signoff-ftl8``, every whole run with ``--release`` and each giving SIGNOFF PASS.

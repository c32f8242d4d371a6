.. ----------------------------------------------------------------
.. r20-release-1.6.rst : release 1.6, hand-off corrections and respin
.. ----------------------------------------------------------------

Reserved tracks over the whole die
==================================

Both abstracts of release 1.5 obstructed M7 from x = 0 to 1.056 um over the full height. The
floorplan started the reserved pattern at the first M7 track at or east of the core's west edge
(x = 1.104 um) and skipped the tracks west of it, while the east margin's tracks were reserved.
The floorplan now numbers the tracks from that first one in both directions, so the pattern runs
over the whole die in the same phase. The block gains five obstructions, at x = 0.144 + 0.192n um
(n = 0 to 4), 733 in all, and the derivative 783::

    floorplan: 733 reserved M7 tracks, 11 of them in the die margins
    floorplan: 783 reserved M7 tracks, 11 of them in the die margins

The layout check and the view check now take the tracks over the whole die, and the abstract
writer takes them from the track grid and fails where one carries no obstruction.
``make check-layout-margin-fails`` adds an M7 strap at x = 0.528 um to a copy of the final DEF::

    FAIL: 1 shapes of the block on reserved M7 tracks
    check-layout refused the strap in the die margin, as it must

``make views-fails`` now also reads the abstract of the previous release, which the view check
refuses with ``FAIL: M7 obstructions close reserved tracks``.

The GDS was compared with release 1.5's, rebuilt from commit 87dc8d3 by ``make base-layout``, with
the five obstructions as the only change of the sources. The XOR (``scripts/gds_xor.py``, every
layer of both files) found 21 of 43 layers different in the block, 3,900,113 shapes in all, and 22
in the derivative, 7,116,889 shapes. The obstructions change the router's capacity at the west edge,
and placement takes its congestion into account, so the cells and every routing layer moved (M2
alone 1,240,357 shapes in the block). The masks are not release 1.5's, so release 1.6 is a respin:
RELEASE becomes 0x1600 in ``rtl/release_pkg.sv``, the model, the bench and the generated cases
read ID 0x42461600, and metal revision 1 is made again on the new base
(``eco/release-1.6.patch``, ``eco/bunburia_ftl8-release-1.6.patch``).

The derivative's first respun floorplan placed its pins by the floorplan's own rules on the new
netlist, and its abstract differed from the freeze's in 1,106 pin shapes. Its pins now come from
the freeze abstract ``release/1.5/bunburia_ftl8.lef``, as the block's come from release 1.1's, and
its abstract keeps every pin of the freeze.

The abstract references of release 1.6 are written from the final layouts of commit eb99657, whose
layout inputs are those of the release. Against release 1.1's (block) and release 1.5's
(derivative) the outline, all 587 pins and their 611 and 613 shapes are equal. On M7 one strip of
the old abstract, x = 0 to 1.056 um, is gone and six new strips leave the five margin tracks open
(729 to 734 M7 shapes in the block, 779 to 784 in the derivative). The implant obstructions differ,
as between any two builds, and are not compared. The first references, written before the port
buffers were held (below), were written again with the digests.

R45 and R46 First whole runs of the respun layouts
==================================================

R45, the block's whole run with ``--record``, was stopped by the kernel's out-of-memory killer
after about 13 minutes, with the derivative's whole run and other runs of this release beside it
on the 47 GB machine. It was started again alone beside R46, and stopped on R46's finding.

R46, the derivative's whole run with ``--record``, failed one check::

    FAIL  electrical   12 of 13 items passed, 980 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: ring_in_data[21],
            ring_in_data[23], ring_in_data[25], ring_in_data[30], ring_in_data[31]

buffer_ports had buffered every port, but the setup repair of the placement stage removed the
input buffers of these ring inputs, which feed the ring node's in-place answer logic as well as
its registers, and drove the port nets into an inverter and the AO32 of the answer. The block's
respun layout had the same fault on ring_in_data[19]. The port buffers now get do-not-touch right
after buffer_ports (583 in each design), and both designs were laid out again. The final netlists
then have a lone buffer on every input.

Figures of the respun layouts from the flow's own reports (SS setup, FF hold, after the ECO):

====================  ==========  ==========  ==========  ==========
Layout                Setup, SS   Hold, FF    Overflow    Router DRC
====================  ==========  ==========  ==========  ==========
block, 1.6            +16.5 ps    +8.1 ps     0           0
derivative, 1.6       +24.2 ps    +8.2 ps     0           0
====================  ==========  ==========  ==========  ==========

Port budgets with a tracking allowance
======================================

Each view session now writes the least, mean and greatest clock arrival at the registers and at the
SRAM clock pins of its own corner, and ``make insertion-delays`` tabulates both corners. ``make
model-budgets`` times every port at FF with the neighbours' clock at the block's mean and early
and late by 10 percent of the FF mean register arrival (16.4 ps on core_clk and 9.1 ps on ring_clk
in the block, 16.8 ps and 9.7 ps in the derivative). No port goes below zero. The smallest hold
margins are at the early placement:

==========================  =========  ===========  =========  ===========
Group                       Block      Derivative   Block      Derivative
                            balanced   balanced     early      early
==========================  =========  ===========  =========  ===========
pilot inputs                +25.7      +36.6        +9.4       +19.8
ring_in                     +18.4      +22.7        +9.4       +13.0
scan_in (func)              +26.2      +24.5        +9.9       +7.7
eq (late placement)         +29.7      +28.9        +13.3      +12.1
==========================  =========  ===========  =========  ===========

At an allowance of 60 percent, ``make model-budgets-allowance-fails`` lists 552 of the block's
ports below zero, each with the delay the chip must then give.

Scan enable in the shift mode
=============================

The shift constraints held scan_en at 1. They now give it the scan pins' budget, 0 to 2 ns,
against each clock. The timing checks of the sign-off command were run on the release 1.5 layouts
before and after the change (``--only timing``, commit 87dc8d3's sources with the new shift SDC):

===============================  ==========  ==========  ==========  ==========
Figure                           Block       Block       Derivative  Derivative
                                 before      after       before      after
===============================  ==========  ==========  ==========  ==========
Shift setup, worst at SS         +6,909.7    +6,909.7    +6,980.9    +6,980.9
Shift hold, worst at FF          +7.3        +7.3        +7.5        +7.5
scan_en setup, worst at SS       not timed   +7,290.7    not timed   +7,313.5
scan_en hold, worst at FF        not timed   +26.9       not timed   +30.5
Timed endpoints                  61,051      76,239      65,602      82,000
Excepted endpoints               10,390      40,766      10,372      43,168
===============================  ==========  ==========  ==========  ==========

The timed and excepted endpoints rise because the scan enables and the functional inputs of every
scan flop are now timed in shift, so the record of every configuration was written again. The
worst scan_en paths on the respun layouts are in R47 and R48 below, and ``make scan-enable`` gives
the trees and the clock stop (Bunburia-FTL Integration Notes, section 5.3).

R47 and R48 Whole runs with the record
======================================

R47 (block) and R48 (derivative) are the whole sign-off runs of the respun layouts with the port
buffers held, each with ``--record``. Each passed 28 checks and failed one::

    FAIL  crossings    9 of 10 items passed, 401 s
            fail unlisted/shift: 4067 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
            to u_ring_node.u_snapshot_channel.acknowledge (core_clk), core_rst_n (asynchronous) to
            u_ring_node.u_snapshot_channel.request (ring_clk), ring_rst_n (asynchronous) to ...

With scan_en held at 1 the crossing search of the shift mode saw only the scan paths. With scan_en
timed it takes it as 0 and searches the functional inputs, where scan_mode routes the raw resets
around their synchronizers. That is the design's test mode, and the tester holds both resets high
for the whole shift, so the sign-off configuration now lists the resets as an 'other' crossing of
the shift mode, with that reason. The timing checks of the same runs had passed, so only the
configuration changed. ``--only crossings`` then passed on the block, 11 of 11 items, and the
window and metal runs of R49 passed it for both designs.

The figures of both runs, against release 1.5's (R44a, R43a):

==============================  ==========  ==========  ==========  ==========
Figure                          Block 1.5   Block 1.6   Deriv. 1.5  Deriv. 1.6
==============================  ==========  ==========  ==========  ==========
Setup at SS, func               +24.0 ps    +21.8 ps    +20.8 ps    +21.4 ps
Hold at FF                      +7.3 ps     +7.2 ps     +7.5 ps     +7.9 ps
Setup at SS, shift              +6,910 ps   +6,955 ps   +6,981 ps   +7,052 ps
Port skew, core_clk, func       10.7 ps     10.3 ps     13.7 ps     19.4 ps
Power at the workload           51.83 mW    51.91 mW    79.29 mW    79.75 mW
IR drop, worst rail             0.62 %      0.56 %      0.63 %      0.46 %
Placed cells                    92,373      92,419      108,651     108,152
Synthesized cells               80,309      81,060      96,156      95,725
Wire length                     478,777 um  480,699 um  523,492 um  524,979 um
Timed endpoints                 61,051      76,239      65,602      82,000
DRC in the drawn windows        0 (66/330)  0 (66/330)  0 (74/368)  0 (74/368)
==============================  ==========  ==========  ==========  ==========

The synthesized count is the sign-off command's own count of the netlist. The frozen check passed
on both: the block keeps the pins, pin order and outline of release 1.0, and the derivative those
of its freeze, now from a layout that differs from the freeze's. Both records were written to
runs/signoff.csv.

R49 Records of the memory-test windows and metal revisions
==========================================================

The timed and excepted endpoints of every configuration rose with the shift timing of scan_en, so
the records of the four other configurations were written again from the respun layouts with
``--only timing,placement,routing,size,crossings,power,ir --record``: R49a the block's window,
R49b its metal revision, R49c the derivative's window, R49d its metal revision. The bench's
figures of those records, which the respin does not change, stay as they were.

Each passed every check that it ran (14 in R49a to R49c), except the routing check of R49d, whose
tile session the out-of-memory killer stopped while a short run of the project's own checks was
started beside the four runs::

    SIGNOFF PARTIAL bunburia_ftl_mbist (not signed off): 14 passed; not applicable: record; ...
    ERROR routing      5 of 6 items passed, 1594 s
            error rules: openroad exited with -9: ...
    SIGNOFF FAIL bunburia_ftl8_metal (not signed off): 13 passed; failed: routing; ...

R49d's other figures, its wire length among them, were written to the record. The derivative's
metal revision is judged whole, routing included, in the release run R51c.

======================================  ===========  ===========
Figure                                  Block        Derivative
======================================  ===========  ===========
Memory-test window, power               88.53 mW     90.33 mW
Memory-test window, IR drop             0.79 %       0.61 %
Metal revision, power                   51.91 mW     79.75 mW
Metal revision, synthesized cells       80,225       97,647
======================================  ===========  ===========

During a test the block's worst VDD drop, 4.97 mV, lies at a repair buffer at (93.5, 15.9) um beside
cell 1's southern history macros. At the workload it is a core_clk leaf buffer at (45.1, 168.8) um,
3.55 mV. In release 1.5 both runs had the same worst point.

Metal revision 1 of both designs was made again on the respun layouts by the same stage and change
list (``eco/release-1.6.changes``). Each changed 2 nets and held the rest (92,276 in the block,
107,841 in the derivative), with no router violation, and used M1 (via pads), V1, M2, V2 and M3.

The XOR of the final respun layouts with release 1.5's (``make gds-compare``) found 22 of 43 layers
different in each design, 34,752,985 shapes in the block, with every layer from M1 to M7 among
them and M8 and M9 unchanged.

The derivative's SRAM clocks
============================

``make ftl8-sram-clocks`` fails on the respun derivative, first seen in the release build (R51),
and the working build of R48 gives the same report::

    g_reference[0].u_reference_store.g_bank[0].u_sram.u_macro   gate 248.8  clock 305.8  regs 290.6  lead -15.1
    FAIL: g_reference[0].u_reference_store.g_bank[0].u_sram.u_macro: clock -15.1 ps from its registers, bar 12.0 ps

The clock tree stage tries the tree nets within 60 um of the macro's gate and keeps the one that
clocks the macro nearest the mean arrival of its registers. A macro left more than 4 ps early gets a
buffer of its own, but a late one has no remedy. Here the best tap was already 8.3 ps late at the
clock tree stage (registers 293.1 ps, macro 301.4 ps), and the routed wires added 6.8 ps. Every
path of the macro still meets timing (read +388.3 ps at SS, hold +13.9 ps at FF), but the plan asks
for the SRAM clocks somewhat ahead of their registers, so the miss stands in signoff/pending.

R52 is a trial of a fix on copies of both designs, laid out at four threads and not released: each
tap is chosen to clock its macro 3 ps ahead of its registers, and a late miss counts three times
an early one, which the buffer can still mend. ``make sram-clocks`` then passed on both, every macro
within 7.7 ps of its registers in the block and 5.3 ps in the derivative, with setup +22.7 ps and
+18.2 ps at SS after the ECO stage. The change moves the clock tree of both designs, so it needs a
respin with its own release runs.

R50 and R51 Release runs
========================

Release 1.6 is commit 243d9b9. It was cloned afresh into an empty folder, with the build folder a
link to an empty folder and an empty HOME, and two runs were started in it about a minute apart:
``make signoff`` (the block, R50) and ``make signoff-ftl8`` (the derivative, R51). CI (``.ci/run``)
ran beside them, at low priority, on a clean clone of the same commit, and passed 65 of 65 steps in
64 minutes.

Both whole runs of the layouts gave SIGNOFF PASS with the release bars and the record met::

    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal those of R47 and R48 (setup +21.8 and +21.4 ps at SS, hold +7.2 and +7.9 ps at
FF, 51.91 and 79.75 mW). The block's whole run took 3,955 s. Every step of ``make signoff`` before
the memory-test window run passed, 51 in all, the GDS comparison among them (22 of 43 layers
different, 34,752,985 shapes). ``make signoff-ftl8`` passed 37 steps before its window run and
failed one, ``ftl8-sram-clocks``, as the working build of R48 does (above). The loop reports,
insertion delays and scan enable reports of the release build equal the committed documents and
the working build's, and the release build left the clone's tracked files unchanged.

The window runs then gave SIGNOFF PASS with the release bars, the record met, and the figures of
R49a and R49c::

    SIGNOFF PASS bunburia_ftl_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults

R50b took 3,344 s and R51b 3,438 s: 88.53 mW and 0.79 percent of IR drop in the block's window,
90.33 mW and 0.61 percent in the derivative's. At that point 53 of the block's steps had passed and
none failed, and 38 of the derivative's had passed and one failed.

The block's metal revision run R50c gave SIGNOFF PASS in 2,831 s, with the frozen check at 16 of 16
items and the gate simulations at 24 of 24::

    SIGNOFF PASS bunburia_ftl_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` then passed its last steps, the digests of release/1.6 among them, and ended with
``56 passed, 0 failed`` after 210 minutes. The derivative's metal revision run R51c gave SIGNOFF
PASS as well::

    SIGNOFF PASS bunburia_ftl8_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff-ftl8`` ended after 216 minutes with ``failed steps: ftl8-sram-clocks`` and ``42
passed, 1 failed``; its last steps, ``derivative-unchanged`` and ``block-unchanged``, held both
builds to the digests of release/1.6. All six whole runs of the release passed, and the release
is not signed off only because of the derivative's SRAM clock.

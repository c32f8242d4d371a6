.. ----------------------------------------------------------------
.. r22-release-1.7.rst : release 1.7, bank confirmation after a reset
.. ----------------------------------------------------------------

Reference writes after a core reset
===================================

After a core reset the ring node waits for a snapshot, replays the ring copy and is then READY. The
crossing reset set ``selection_unconfirmed`` and cleared ``selection_armed``, and the first
``snapshot_launch`` armed the confirmation while the node still waited. That snapshot showed the
core's reset state, bank 0 active and the copy incomplete, and confirmed it. The replay sends
CONTROL before BANK_SELECT, so reference writes sampled at ring_clk edges 8 to 12 after the release
were judged against bank 0 active. With bank 1 active before the reset, writes to bank 1 were
acknowledged and reached the bank that the replay made active again, and writes to bank 0 set
REF_REFUSED. ``reference_store`` steers each macro's address by the active bank alone, so the word
that arrived after the replayed BANK_SELECT was written at the estimator's read address.

The arm term now also needs ``state == READY``, which the node reaches only after the reload, the
replay or the defaults have reached the core. The new bench case ``reset_reference`` loads bank 1 of
both cells, makes it active, and then gives minimum-length core resets at eight release phases
against ring_clk, each followed by a REFERENCE write in every ring cycle, first to the active bank
and then to the idle one, with symbols checked against the model after each run of writes. On the
ring node before the mend (``make reset-reference-fails``, the block; the derivative gives the same
lines)::

    reference_run: core reset 1, core_rst_n rose 2.955 ns after ring_clk, writes to active bank 1 of cell 0 (word 0) at ring edges 2 to 161: 5 acknowledged, the first at edge 8, ERROR 00000001
    %Error: evaluation 3 at cycle 9067: expected c0 000084 000094 c1 ffff7b fffede | ..., got c0 000084 000094 c1 ffff7b fffe9b | ...
    %Error: reference_run: core reset 2, REF_REFUSED set by the writes to idle bank 0 of cell 0 (word 0) at ring edges 2 to 161 (the first accepted at edge 71)
    BENCH FAIL reference_run: core reset 1, writes to active bank 1 of cell 0 (word 0) acknowledged at ring edges 8, 9, 10, 11, 12 after core_rst_n rose

Edges 8 to 12 were acknowledged at every phase reached. With the mend the case gives 28 of 28
evaluations and BENCH PASS on both designs: no write to bank 1 is acknowledged, each run to it ends
with REF_REFUSED set by the writes after the confirmation, and each run to bank 0 ends with ERROR
at 0, with 90 or 91 writes accepted from edge 71. The sign-off bench (lock, design and bench) passes
16 of 16 runs on both designs. What the case does not reach is listed as design review RW-12.

The behaviour changes, so the ID becomes 0x42461700, and metal revision 1 (0x42461701) is written
for it again.

SRAM clock of the derivative
============================

The new netlists were laid out afresh with the flow of release 1.6. The block's macros all came
within 9.4 ps of their registers, but in the derivative the reference macro g_reference[0] bank 1
was clocked 12.1 ps after its registers (R57), over the 12 ps bar of ``make sram-clocks``::

    FAIL: g_reference[0].u_reference_store.g_bank[1].u_sram.u_macro: clock -12.1 ps from its registers, bar 12.0 ps

At the clock tree stage the best of its 30 taps already clocked it 15.3 ps late in the estimate, and
the other three reference macros 6.6 to 11.1 ps late. Every near tap was a leaf net about as late as
the others, and a late macro had no remedy. Three trials followed.

* R58 offered the net one buffer above each tap as well. The reference macros took earlier taps,
  were then estimated early and got delay buffers of their own, and once routed four of them
  missed by 12.8 to 16.4 ps, three early and one late.
* R59 chose the tap again after routing, timed on placement estimates corrected by each macro's own
  miss on the extracted wires. In the derivative no earlier tap was found for the late reference
  macros, and the ECO's hold repair moved g_reference[0] bank 0 to 12.6 ps late. In the block the
  one macro over 8 ps (9.4 ps early) moved to another leaf, which was then routed afresh: it ended
  10.7 ps late instead of the 4.7 ps expected, another macro on that leaf moved by 13 ps, and
  hold at the macro inputs fell to -6.2 ps at FF.
* R60 gives a macro that the best tap leaves more than 4 ps late a second search with the gate's
  SLVT twin (ICGx5_ASAP7_75t_SL), which has the same footprint and a shorter delay, and keeps the
  better of the two masters. The four reference gates of the derivative take it, and no gate of
  the block, whose layout stays that of R57.

==========================================  ========  ========  ========  ========
Worst macro clock against its registers     R57       R58       R59       R60
==========================================  ========  ========  ========  ========
bunburia_ftl                                +9.4      +9.4      -10.7     +9.4
bunburia_ftl8                               -12.1     +16.4     -12.6     +6.9
==========================================  ========  ========  ========  ========

A positive figure is a macro clocked ahead of its registers. R60 is the layout of both designs that
is released. Its flow figures after the ECO stage are setup +11.8 ps and hold +8.2 ps in the block
and setup +16.4 ps and hold +8.1 ps in the derivative, and the SLVT share is 7.1% and 13.3%.

Records
=======

R61a to R61f renewed the record of all six configurations from the layouts of R60 with the timing,
layout and power checks (partial runs with ``--record``, no DRC). The metal revisions' first runs
failed the power and IR checks: their patched sources were those of release 1.6, left in the build
folder, so the workload bench expected ID 0x42461601 where the new netlist reads 0x42461701::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL reset_timing: ID read at ring edge 4 after ring_rst_n rose: ack 1 data 42461701, expected ack 1

The sources were patched and synthesized again (``make metal-synth``), and a second partial run of
each (size, power and IR) gave the figures that those checks record. Every recorded figure equals
the one in its run's report.

=====================  ========  ========  =========  =========  =========  =========
Figure                 Block     Window    Metal 1    ftl8       Window     Metal 1
=====================  ========  ========  =========  =========  =========  =========
Setup at SS (ps)       +15.4     +15.4     +15.4      +18.8      +18.8      +18.8
Hold at FF (ps)        +7.7      +7.7      +7.7       +7.3       +7.3       +7.3
Power (mW)             51.58     88.10     51.58      79.39      90.19      79.39
IR drop, worst rail    0.55%     0.89%     0.55%      0.63%      0.65%      0.63%
Synthesized cells      80,246    80,246    80,480     96,013     96,013     96,672
=====================  ========  ========  =========  =========  =========  =========

Against release 1.6 (R54) setup fell from +24.9 to +15.4 ps in the block and from +24.5 to
+18.8 ps in the derivative. The block's worst path now runs from the pilot input register
antenna_data[128] to element_difference[0][16] of antenna 2's joint estimator, a path of the
front end that the new placement stretched; the derivative's is the same path of antenna 1. Power
fell by 0.25 and 0.23 mW.

R62 and R63 Release runs
========================

Release 1.7 is commit 6bdc8f6. In one clean clone of it, with an empty build folder and HOME,
``make signoff`` and ``make signoff-ftl8`` were started 90 seconds apart. ``make signoff`` passed
all 58 steps in 183 minutes and ``make signoff-ftl8`` all 45 in 184 minutes. Each ended with three
whole sign-off runs with ``--release``: the block's layout (R62a), its memory-test window (R62b)
and its metal revision 1 (R62c), and the derivative's (R63a to R63c). All six gave SIGNOFF PASS
with 30 checks passed and the record met::

    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The timing, power and IR figures of the six runs equal those of R61a to R61f in the table above.
The whole runs add the figures below.

=================================  ============  ============
Figure                             R62           R63
=================================  ============  ============
Setup at SS, shift                 +6,939 ps     +6,986 ps
Port skew, core_clk, func          16.1 ps       14.0 ps
DRC violations in drawn windows    0             0
DRC markers not judged             82,168        93,628
Compare points left to random      1,005         1,861
Line coverage                      98.98 %       99.93 %
Branch coverage                    98.39 %       99.30 %
Mutants caught, all and control    29/30, 19/20  29/30, 20/20
Macro power against access rate    within 0.6 %  within 0.6 %
=================================  ============  ============

The DRC deck ran on 66 of the block's 330 windows and 74 of the derivative's 368, and the rest of
each die was not checked by it. No antenna check ran, because the kit has no antenna rules. In the
same build ``sram-clocks`` and ``ftl8-sram-clocks`` reported every macro within 12.0 ps of its
registers, the reset_reference refusal steps passed on both designs, and the digests of the build
equal release/1.7 (``block-unchanged``, ``derivative-unchanged``).

Both metal revisions changed two nets. The block's reroute touches M1, V1 and M2, the
derivative's M1 to M3 and V1 to V2, within the M1 to M4 that the stage allows; both netlists
passed the workload bench that reads ID 0x42461701.

CI (``.ci/run``) on a clean clone of b9bd597 passed 68 of 68 steps in 48 minutes.

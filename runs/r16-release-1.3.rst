.. ----------------------------------------------------------------
.. r16-release-1.3.rst : release 1.3, spare cells and metal-only change
.. ----------------------------------------------------------------

R25 Layouts with spare cells
============================

Release 1.3 adds the revision ties of the ID register (16 pairs, 32 cells) and 80 spare clusters,
created after global placement and placed fixed. Its RTL differs from release 1.2 only in the ID
register, and synthesis gives 77,641 cells against 77,259 (the ring node grows by the 32 ties and
15 cells of its read mux, and the rest is synthesis placing gates differently). Four layouts of
this netlist were made on the release 1.0 floorplan with the release 1.1 pins.

R25a tied every spare input that does not decide its cell's output to a tie of its own, 22 ties a
cluster, because the place stage's repair had split a shared tie net into a movable tie per load
(2,601 of them). Its tree was built with the 25 ps skew limit of release 1.2. The sign-off timing
group gave +16.7 ps of setup at SS and +5.0 ps of hold at FF, with 90,802 placed cells. The same
netlist without clusters gave +27.5 ps and +6.3 ps. Two layouts of R25a's kind that differed in one
setting only gave +16.7 and +20.3 ps, so the cost of the spares to setup lies within the spread
of the placement draw.

R25b has one tie net for every 24 inputs, two a cluster, held against repair (the spare cells
themselves carry no dont_touch), a second scan flop and a second XOR2 in each cluster, and the
30 ps skew limit of R24. The SRAM clock check refused it::

    FAIL: g_reference[0].u_reference_store.g_bank[1].u_sram.u_macro: clock +21.0 ps from its registers, bar 12.0 ps

A positive lead is a macro clocked before its registers.

The clock tree stage had hung that macro's gate on a trunk net whose macro arrival it estimated
10.2 ps before the registers' mean, the best of the 30 taps within 60 um, since the leaves near it
gave about 10 ps late. Routed, the trunk came out 11 ps earlier than estimated. Taps restricted to
leaf nets put eight macros late by up to 24.6 ps (R25c), and a wider search (200 taps within 80 um)
found no better tap. The taps of the tree stand a buffer's delay apart, so the stage now gives a
macro that its best tap clocks more than 4 ps early a clock buffer of its own in front of the gate,
sized from the tree's buffer list for the closest arrival. In R25d that macro takes a BUFx12f, its
estimated arrival moves from 10.2 ps before the registers' mean to 5.8 ps after it, and every routed
macro clock lies within 6.8 ps of its registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - R25a
     - R25b
     - R25c
     - R25d
   * - Ties a cluster, skew limit
     - 22, 25 ps
     - 2, 30 ps
     - 2, 30 ps
     - 2, 30 ps
   * - SRAM gate taps
     - any tree net
     - any tree net
     - leaves
     - any, with buffer
   * - core_clk buffers
     - 518
     - 526
     - 526
     - 526
   * - Worst macro clock lead on its registers, routed (ps)
     - not run
     - +21.0
     - -24.6
     - -6.8
   * - Setup at SS, flow (ps)
     - n/a
     - +18.8
     - +12.8
     - +19.7
   * - Spare area share
     - 1.57%
     - 1.37%
     - 1.37%
     - 1.37%

On the placement of R25d the clock tree stage alone gave 623 core_clk buffers with the 25 ps limit
and 526 with 30 ps, the effect that R24 found on the release 1.2 placement.

R26 Record of release 1.3
=========================

R26 is the whole sign-off run with ``--record`` on the layout of R25d, built by ``make finish`` in
the working tree (its DEF equals R25d's byte for byte). It gave SIGNOFF PASS with 29 checks passed,
the lock, frozen and the die-area goal included::

    PASS  slack        36 of 36 items passed, 479 s
    PASS  clocks       16 of 16 items passed, 1171 s
    PASS  power        4 of 4 items passed, 1060 s
    PASS  gatesim      24 of 24 items passed, 2070 s
    figures: ... power_mw=51.458 period_ns=0.67817 setup_slack_ns=0.023568 hold_slack_ns=0.006483 ...
    SIGNOFF PASS bunburia_ftl: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clock tree stage's report counts no spare flop among the sinks of either tree::

    core_clk  spare flops among clock sinks: 0 of 12828 sinks
    ring_clk  spare flops among clock sinks: 0 of 851 sinks

The spare report gives 80 clusters of 16 cells, 1,280 cells and 178.5 um2, 1.37 percent of the
13,002.6 um2 of standard cells, and no site farther than 17.84 um from a spare cell. Without the
spares the layout has 87,458 placed cells and 12,824.1 um2. The bench reads
``ID 42461300: block code 4246, release 1.3, metal revision 0`` on the RTL and on the final netlist.

The table below compares R26 with the record of release 1.2 (R21).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R21 (1.2)
     - R26 (1.3)
   * - Setup at SS, func / shift (ps)
     - +20.1 / +7,091
     - +23.6 / +7,022
   * - Hold at FF (ps)
     - +7.7
     - +6.5 (pilot_tuser[0])
   * - Port skew at SS, core_clk (ps, at most 33.9)
     - 6.9
     - 13.9
   * - Clock slew at TT (ps, at most 60)
     - 31.3
     - 34.0
   * - core_clk buffers
     - 657
     - 526 (527 with the SRAM gate's buffer)
   * - Clock network power (mW)
     - 8.31
     - 6.16
   * - Power at the workload (mW)
     - 53.45
     - 51.46
   * - Leakage (mW)
     - 3.21
     - 3.02
   * - Placed cells (without spares)
     - 86,459
     - 88,738 (87,458)
   * - Standard-cell area (um2)
     - 12,760.6
     - 13,002.6
   * - Wire length (um)
     - 426,586
     - 433,656
   * - SLVT share of cells
     - 9.0%
     - 6.7%
   * - IR drop, VDD
     - 0.57%
     - 0.55%
   * - Macro power against access rate
     - within 0.5%
     - within 0.4%

Hold at FF is 1.2 ps lower than in release 1.2 and still met. Its worst path is a pilot input, so
it rests on the port budget rather than on the tree. DRC ran on the sign-off command's sample of 66
of 330 windows, as before.

R27 Metal revision 1
====================

R27 makes metal revision 1 of release 1.3 on the layout of R26 and signs it off with
signoff/bunburia_ftl_metal.toml, with ``--record``. The patch eco/release-1.3.patch sets RELEASE to
0x1301 and the bench's expected ID to 0x42461301 in a copy of the sources, and the change list
swaps the nets of ID bit 0's two ties. The stage held 88,595 nets as special wiring and routed the
two changed ones on M2 to M4 with no violation::

    nets changed           2
    nets held              88595
    router violations      0
    changed nets after routing:
      u_ring_node.revision\[0\]      2 pins     0.49 um  V1 x2, M2 0.31, V2 x2, M3 0.18
      u_ring_node._1533_             1 pins     0.00 um
    nets unchanged         88595

The bit's net now runs 0.49 um from the TIEHI to its reader, and the TIELO keeps the TIEHI's open
net with no wire. The masks that changed are those of the old and the new wire of that one net:
M1 (via landing pads), V1, M2, V2 and M3. No other mask changed. The sign-off run gave SIGNOFF
PASS with 29 checks passed. Frozen found no cell added, removed, resized or moved, one net rerouted
and no change on V0 or any layer from V4 up. The equivalence check proved the layout against the
patched sources' netlist, and every gate simulation of the final netlist read the new value::

    frozen | base_layers: 0 changes; pins: 0 changes; outline: 0 changes; layer/V4 ... layer/Pad: 0 changes
    equiv  | registers: 13679 of 13679 registers' next states proved equal to the synthesised netlist
    ID 42461301: block code 4246, release 1.3, metal revision 1
    SIGNOFF PASS bunburia_ftl_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Timing, power and every layout figure equal R26's: setup +23.6 ps at SS, hold +6.5 ps at FF,
51.46 mW. A copy of its final DEF with one held net's wire moved by one unit is refused by the
stage's own comparison (``make metal-eco-fails``). The revision was made to prove the stage and is
not released.

R28 Release run
===============

R28 is ``make signoff`` in a fresh clone of commit 8244958, with the locked limits beside it and an
empty build folder and HOME. All 36 of its steps passed in 91 minutes. The layout was built afresh,
the release 1.0 layout was rebuilt from its own commit for the [frozen] start, and both sign-off
runs met the record of R26 and R27::

    signoff-run            PASS  2320 s
    macro-power            PASS    16 s
    metal-eco-fails        PASS    90 s
    metal-signoff          PASS  2334 s
    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs of the block and of its metal revision equal those of R26 and R27 byte for byte, so
every figure of those runs holds for R28. The lane runs gave 38 to 40 cycles of loop latency and
3,270 to 3,280 lane cycles per 273-RB symbol at 2 to 8 lanes. On the hand-off views all 581
budgeted ports meet setup at SS (worst +76.8 ps, fe_c0_time[18]) and the 579 with a hold budget
meet hold at FF (worst +18.2 ps, ring_in_ack), and the abstract equals release 1.1's in outline,
587 pins and 611 pin shapes. CI (``.ci/run``) passed its 31 steps on another clean clone of the
same commit in 17 minutes.

R29 Release bars
================

R29 is ``signoff run signoff/bunburia_ftl.toml --release`` on the R28 build, in the same clean
clone. Nothing is listed in signoff/pending, and every check passed with the figures of R26::

    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is commit 8244958.

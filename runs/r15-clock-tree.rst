.. ----------------------------------------------------------------
.. r15-clock-tree.rst : core_clk tree of release 1.2 and its skew limit
.. ----------------------------------------------------------------

R24 Clock tree of release 1.2
=============================

The core_clk tree of release 1.2 (R21) has 657 buffers in nine levels,
and that of the trial layout R20c 534 in eight. Both come from the same
netlist and flow, and their pins lie on the same edges within a few
microns of each other. The trees behind the 837 clock gates hold 221 and
230 buffers, so the whole difference lies in the ungated tree, 436
buffers against 304. Its 2,666 registers hang from 244 leaf buffers in
R21 and from 125 in R20c, and each of these leaves drives 10.9 and 21.0
registers on average. The stage's own report of the tree, given below
for R21 and R20c, shows the same split::

    clock     tree     level  buffers  leaves  registers leaf fill
    core_clk  ungated      8      244     244       2666      10.9    (R21)
    core_clk  ungated      7      128     125       2628      21.0    (R20c)
    core_clk  ungated      8        2       2         38      19.0    (R20c)

The leaves are half full in every unit and in every part of the core,
and the placement does not explain it. Counted in 24 equal regions of
the core, the ungated registers of R21 and R20c differ by 192 of 2,666,
and the median distance from a register to its 23rd neighbour is 5.0 um
in both. The 256 pilot port registers lie 1.9 um from their pins on
average in both, over the same 125 um of the west edge. The gated groups
(the two angle units of 1,101 registers each, the pilot copy of 256 and
the estimator stages) have the same extent in both, and about the same
buffers.

Cause
-----

The count follows the placement draw, not the pins. Each floorplan was
placed with six seeds and given the tree alone, with the settings of
release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - core_clk buffers, skew limit 25 ps
     - Seed 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Pins of release 1.1 (seed 1 is R21)
     - 657
     - 544
     - 529
     - 657
     - 723
     - 554
   * - Pins placed anew (seed 1 is R20c)
     - 534
     - 628
     - 505
     - 706
     - 582
     - 536
   * - Pins of release 1.1, limit 30 ps
     - 482
     - 544
     - 529
     - 541
     - 554
     - 554
   * - Pins placed anew, limit 30 ps
     - 540
     - 565
     - 505
     - 560
     - 490
     - 536

The balanced tree comes out with 18 to 27 ps of skew. Where that lies
close to the 25 ps limit of the tree stage, the tree builder rebuilds
the ungated leaves at about half their fill to bring the skew down, in
R21 from 25.0 to 8.9 ps. It did so in 7 of the 12 draws, and 6 of them
took 63 to 175 more buffers. On R21's placement a limit of 26 ps still
gives 657 buffers, 27 ps gives 539, and 28 ps and more give 482. With 30
ps (35 and 50 gave the same trees) every draw keeps its first tree, with
482 to 565 buffers. A limit of 30 to 50 um on the span of a leaf
cluster, in place of a wider skew limit, gave 509 to 837 buffers over
the same draws and no fewer on average. The tight tree also takes larger
buffers and SLVT clock gates. On the tree stage's database, at the
workload's activity, the core_clk buffers take 6.60 mW against 4.65 mW,
and the gates 1.89 mW against 1.45 mW.

Fix
---

The tree stage's skew limit is raised to 30 ps. That stays above the
skew that the balanced tree reaches by itself and below the 33.9 ps by
which the specification lets a port register lie from the mean arrival.

The wider tree showed a fault of the ECO stage. It read the SDC before
the extracted parasitics, so the port budgets counted from a register
picked on unloaded wires, 9 ps later than the register nearest the mean.
A scan_in hold path passed there with 9.5 ps and missed by 0.3 ps in
sign-off::

    FAIL  slack        34 of 36 items passed, 320 s
            fail hold/func/FF: -0.000267 ns (at least 0), scan_in[8] to u_ring_node.u_snapshot_channel.captured[108]$_DFFE_PP_/SI; 1 of 28666 endpoints miss, by 0.000267 ns in all

The ECO stage now reads the SDC after the parasitics. It then found five
endpoints under its 8 ps hold margin and repaired them, and the sign-off
groups passed::

    PASS  slack        36 of 36 items passed, 315 s
    PASS  power        4 of 4 items passed, 455 s
    PASS  clocks       16 of 16 items passed, 865 s
    figures: power_mw=51.085 period_ns=0.67817 setup_slack_ns=0.019232 hold_slack_ns=0.007172

Result
------

R24 keeps the placement of R21 and redoes the stages from the clock tree
on, on four threads. The figures below come from the sign-off command's
timing, clock and power groups on both final layouts, run alike.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - R21
     - R24
   * - core_clk buffers (levels)
     - 657 (9)
     - 482 (8)
   * - Ungated leaves (registers each)
     - 244 (10.9)
     - 142 (18.8)
   * - Tree skew and latency at SS, tree stage (ps)
     - 8.9, 282 to 291
     - 25.0, 267 to 292
   * - Port skew at SS, limit 33.9 (ps)
     - 6.9
     - 16.3
   * - Clock slew at TT, limit 60 (ps)
     - 31.3
     - 34.6
   * - Setup at SS, func / shift (ps)
     - +20.1 / +7,091
     - +19.2 / +7,075
   * - Hold at FF (ps)
     - +7.7
     - +7.2
   * - Hold buffers
     - 5,444
     - 6,519
   * - SLVT share of cells
     - 9.0%
     - 6.3%
   * - Clock buffers, both trees (mW)
     - 6.44
     - 4.50
   * - Clock gates (mW)
     - 1.87
     - 1.43
   * - Hold buffers (mW)
     - 0.40
     - 0.45
   * - Leakage (mW)
     - 3.21
     - 2.99
   * - Power at the workload (mW)
     - 53.45
     - 51.08

The clock network gives back 2.38 mW, and the 1,075 hold buffers that
the wider tree needs take 0.05 mW of it. OpenROAD's power report on the
two final databases, with the flow's parasitics and the workload's
activity by pin name, gives the clock group 8.40 and 6.02 mW, the same
change. The wire length grows from 426,586 to 432,430 um. The tightest
hold is now a pilot input at FF (pilot_tdata[37], +7.2 ps). The SRAM
clock report keeps every macro within 6.7 ps of its registers, with the
gates' enables at +58.0 ps of setup and the macro input hold at +10.5
ps.

One scan input path of R24 passes through an inverter pair that repair
sized up to a clock inverter (CKINVDCx20), which the layout check's
chain walk did not follow. With clock inverters counted as inverters,
the check passes with 20 chains of 673 and 674 flops.

The sign-off command's structure, placement, equivalence, electrical and
routing groups passed on R24 as well. Its DRC, LVS, IR drop, bench on
the netlist, RTL comparison and frozen checks did not run, nor did the
scan shift simulation or a whole ``make signoff``. The placement, and so
the pins and outline, are those of R21. The record of runs/signoff.csv
would not be met, since power and hold slack move by more than 2
percent, so the release build needs a run with ``--record``. The power
figures rest on the kit's SRAM model and are estimates.

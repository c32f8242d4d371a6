.. ----------------------------------------------------------------
.. r14-release-1.2.rst : release 1.2, gated SRAM clocks
.. ----------------------------------------------------------------

R20 Layouts of the gated design
===============================

Release 1.2 clocks each SRAM macro through a clock gate of its own,
enabled by its access, and takes the per-antenna copy and the joint
estimator stages behind gates enabled by a beat. Three layouts were made
by the whole flow on the release 1.0 floorplan, on eight threads, each in
about three and a half minutes. Their power is the sign-off command's power
group alone on each final layout.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells synthesized
     - Cells placed
     - Gates
     - Power (mW)
   * - R20a: SRAM clocks gated (a9c8093)
     - +20.9
     - +8.0
     - 77,296
     - 87,391
     - 858
     - 53.26
   * - R20b: and enables on the copy and the estimator, gates by synthesis
     - +14.9
     - +8.1
     - 77,150
     - 87,362
     - 1,027
     - 52.84
   * - R20c: and one gate in the RTL for the copy and for each estimator stage (4354edd)
     - +19.3
     - +8.2
     - 77,259
     - 86,251
     - 875
     - 52.05

Every layout routed with no overflow and no router violation, and its SRAM
clock report met the 12 ps bar. Against release 1.1 (R19, 94.40 mW), R20a
removed 40.6 mW of macro clock energy, as R19 predicted, and its macro rows
lie within 0.5 percent of their access rates.

R20b showed why the registers' gates belong in the RTL. Synthesis put its
inferred gates on groups of eight registers, so 169 new ICGx1 cells, each
clocked in every cycle, took back 0.66 mW of the 1.64 mW that the registers
saved, and the clock buffers another 0.41 mW. R20c gates the same 1,344
registers with 17 gates from the RTL, and saves 1.21 mW against R20a:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part (mW)
     - R20a
     - R20b
     - R20c
   * - Registers
     - 10.33
     - 8.69
     - 8.66
   * - Registers with no gate (count)
     - 6.95 (4,567)
     - 4.45 (3,215)
     - 4.44 (3,215)
   * - Clock gates
     - 1.37
     - 2.03
     - 1.68
   * - Clock buffers and inverters
     - 5.31
     - 5.72
     - 5.32
   * - Combinational cells
     - 6.80
     - 6.95
     - 6.94
   * - Macros, table rows
     - 8.65
     - 8.65
     - 8.65

These three layouts placed their pins anew, by the pin regions of the first
floorplan. The abstract of R20c's layout differed from release 1.1's in
1,054 pin shapes (``make abstract-compare``), so the floorplan now reads
every pin of the release 1.1 abstract, shape for shape, and R21 is laid out
with those pins. The open-gate build of PR-3 (``make open-gate-table``) is
R20c's layout with the first history macro's gate held open: 55.19 mW, and
that macro at 6.11 mW against 2.98 mW expected.

Layout or ECO
-------------

Release 1.2 is laid out afresh on the frozen floorplan, not patched into
release 1.1. The change reaches the clock tree at every macro, where a gate
replaces the macro's buffer and moves to another tap, and behind 17 new
gates whose 1,344 registers leave the main tree. Release 1.1's ECO resized
5,602 cells and lengthened the wiring by 7.9 percent for a change of the
same size, so an ECO would not have kept the 1.1 placement either. The
whole flow takes three and a half minutes, and R15 had already shown a
fresh layout of the two-lane design on this floorplan to sign off. What the
ECO protected was the interface, and that is kept by reading the pins from
the release abstract and by the ``[frozen]`` check against release 1.0,
whose pins release 1.1 kept.

R21 Release 1.2 in the working tree, with the record
====================================================

R21 is the layout that ``make finish`` builds from commit 7d435da, with
the pins of release 1.1, followed by every own check of ``make signoff``
and by the whole sign-off run with ``--record``. The own checks passed, 23
of 23, and the sign-off run gave SIGNOFF PASS and wrote runs/signoff.csv::

    PASS  frozen       3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
        note: survivor 92 (control): rtl/symbol_control.sv:95: '!started' stuck at 0
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bunburia_ftl: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures against release 1.1 (R16) are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R16 (1.1)
     - R21 (1.2)
   * - Setup at SS, func / shift (ps)
     - +19.8 / +6,935
     - +20.1 / +7,091
   * - Hold at FF, func and shift (ps)
     - +5.3
     - +7.7
   * - Port skew (ps)
     - 14.0
     - 6.9
   * - Cells placed (synthesized)
     - 87,640 (78,174)
     - 86,459 (77,247)
   * - SLVT share of placed cells
     - 11.3%
     - 9.0%
   * - Wire length (um)
     - 465,103
     - 426,586
   * - Power at the workload (mW)
     - 94.4
     - 53.45
   * - IR drop, worst rail
     - 0.79%
     - 0.57%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Mutants, control mutants
     - 100%, 19 of 20
     - 100%, 19 of 20
   * - Symbol cycles x lanes, loop latency
     - 3,274, 40
     - 3,274, 40

The flow's own figures of the final database are setup +14.0 ps at SS and
hold +8.2 ps at FF, with no overflow and no router violation. The SRAM
clock report puts every macro clock within 6.3 ps of its registers, with
the gates' enables at +112.0 ps of setup at SS and +75.2 ps of hold at FF,
and the macro input hold at +15.4 ps at FF. ``make macro-power`` on the
run's table found every macro within 0.5 percent of its expected power,
which is its access rate times 2.69 pJ a cycle at 1474.56 MHz, plus its
leakage (0.129 mW) and its specified power. The macros are grouped below
by access rate, with release 1.1's figure (R19) beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Macros
     - Access rate
     - 1.1 measured (mW)
     - 1.2 expected (mW)
     - 1.2 measured (mW)
   * - 8 history macros
     - 0.2136
     - 6.11
     - 2.976
     - 2.986 to 2.990
   * - 2 active reference banks
     - 0.0294
     - 5.30
     - 1.445
     - 1.447
   * - 2 idle reference banks
     - 0
     - 5.30
     - 1.329
     - 1.329

The [frozen] check against release 1.0 counts every cell as added, removed,
resized or moved, since the layout is new, and finds no change of pins, pin
order or outline. ``make abstract-compare`` finds the abstract equal to
release 1.1's in its 587 pins and 611 pin shapes and its metal
obstructions.

R22 Release 1.2, make signoff
=============================

R22 is ``make signoff`` in a fresh clone of commit 1c8b576, placed beside
the locked limits, with an empty home folder and an empty build folder, on
eight threads. It rebuilt release 1.0 from commit c9aa7da for the [frozen]
check, synthesized and laid out the RTL of release 1.2, ran every own check
and then the whole sign-off run, in 2,766 s (46 minutes). Its final DEF is
byte for byte that of R21, and the only tracked file that changed is the
loop report, which names commit 1c8b576 as its source. The steps are given
below::

    model-test             PASS    12 s
    lanes                  PASS   125 s
    order-fails            PASS    21 s
    pacing-fails           PASS    13 s
    fifo-mutant            PASS    13 s
    head-mode-mutant       PASS    16 s
    history-hold           PASS     1 s
    history-hold-fails     PASS     1 s
    window-fails           PASS    12 s
    finish                 PASS   190 s
    check-final            PASS    42 s
    sram-clocks            PASS     0 s
    sram-clocks-fails      PASS     1 s
    equiv                  PASS    25 s
    scan-sim               PASS    14 s
    xprop                  PASS     0 s
    views                  PASS    28 s
    views-fails            PASS     1 s
    abstract-compare       PASS     2 s
    abstract-compare-fails PASS     1 s
    model-budgets          PASS     2 s
    model-budgets-fails    PASS     0 s
    loop-report            PASS    22 s
    macro-power-fails      PASS    12 s
    signoff-run            PASS  2198 s
    macro-power            PASS    14 s

The whole sign-off run gave SIGNOFF PASS with the record of R21 compared
and met::

    PASS  frozen       3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of R21. The sign-off command's netlist-against-RTL
comparison left 1,003 of 42,011 compare points of the lanes' multipliers
to 20,000 random cycles, as in earlier releases; ``make equiv`` proves the
final netlist in full. Before R22, ``make finish`` in a fresh clone of
release 1.1 (commit 77b9a2f) rebuilt its layout in 486 s: the DEF equals
that of the release 1.1 build, and the GDS differs only in the dates of its
library and structure headers.

R23 Release 1.2, release bars
=============================

R23 is ``signoff run signoff/bunburia_ftl.toml --release`` on the build of
R22, in the same clone, in 2,175 s. It gave SIGNOFF PASS with 30 checks
passed, the lock and the record included, and the figures of R22::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is commit 1c8b576. CI (``.ci/run``) on another clean clone of
that commit passed 23 of 23 steps in 894 s.

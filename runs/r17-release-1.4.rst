.. ----------------------------------------------------------------
.. r17-release-1.4.rst : release 1.4, memory built-in self-test
.. ----------------------------------------------------------------

R30 First layout with the memory test
=====================================

Release 1.4 adds the memory test controller, a collar in each of the twelve SRAM wrappers, three
ring registers and the interlocks of Bunburia-FTL Plan, section 9. Synthesis gives 80,414 cells
against 77,641 for release 1.3, and 18,141.8 um2 against 17,785.2 with the macros.

Before the collars' selects were placed, the slack of every macro input path was read from the
timing report of the release 1.3 sign-off run (R28) at SS. The worst was +79.9 ps, at a reference
macro's clock gate enable, and the history macros' write paths had +270 ps or more, so the select
went in front of the macro pins and no stage was added to the function.

The first placement put the collars' registers next to the controller rather than their macros:
the command reaches all twelve collars, and its pull outweighed that of the macro pins. A
reference collar sat 100 um from its macro. Placement regions now hold the controller on the
centre line east of the lanes and each collar in front of its macro's pin edge (flow/mbist_regions.tcl).
With them every collar register lies within 4.3 um of its pin edge.

The first layout with regions failed the placement check, because the hold buffers of later stages
joined no region and were legalized into a region's box::

    fail legal: check_placement: region placement (40): hold14189, hold14384 and 38 more

The regions are now removed once placement is legal. The whole sign-off run of the next layout,
R30, then failed two checks. The record failed on the new figures, as it must before a run with
``--record``. The reset crossing failed::

    fail reset/core_rst_n: core_rst_n to u_core_registers.bank_active[0]: stage 1 of 2 ...

Synthesis had merged the scan bypass mux of the core reset synchronizer with the gates behind it
(an OA222 took core_rst_n, scan_mode and the last stage), so case analysis of scan_mode no longer
removed the raw reset pin from them. The inverter of the test clock gate's reset term, new at the
top level, gave synthesis that chance. Two changes followed. The gate's reset term now comes from a
register, so the synchronized reset feeds registers alone. Synthesis keeps the reset synchronizers
and the controller as modules, so no logic is merged across their outputs. R31, on the layout of
that netlist, passed crossings and structure.

R30 passed every other check. Its mutants check left survivor 27, the skid buffer term of the
core's idle test for START stuck at 1, which no input reaches (Bunburia-FTL Design Review).

R31 Power during a test
=======================

``make mbist-power`` ran the sign-off command's power and IR checks on R31's layout with
``signoff/bunburia_ftl_mbist.toml``. The gate simulation of the ring run prints the window of its
first memory test, 200 ns to 3,200 ns after the START is acknowledged::

    note: activity is counted from 10721 to 13721 ns of the run's 21624.1
    mbist-power: 88.41 mW, IR drop 0.62%

Release 1.1, which clocked every macro in every cycle, gave 94.4 mW and 0.79 percent at its
workload (R16).

The table below compares the runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R28 (1.3)
     - R30
     - R32
   * - Synthesized cells (sign-off count)
     - 77,629
     - 79,934
     - 80,309
   * - Setup at SS (ps)
     - +23.6
     - +22.6
     - +24.0
   * - Hold at FF (ps)
     - +6.5
     - +7.6
     - +7.3
   * - Power at the workload (mW)
     - 51.46
     - 52.03
     - 51.83
   * - Standard-cell area (um2)
     - 13,002.6
     - 13,422
     - 13,507.9
   * - Wire length (um)
     - 433,656
     - 489,470
     - 478,777
   * - Sign-off result
     - PASS
     - FAIL (crossings, record)
     - PASS (record written)

R30 was laid out from the netlist before synthesis kept the reset synchronizers as modules, and R32
from the one after, so their placements differ. R32 has 10.4 percent more signal wire than release
1.3 (478,777 um against 433,656). The 1,259 nets that touch the controller or a collar hold 12,805
um of it, the broadcast command among them, and the rest comes with a new placement of 3,635 more
cells at 71.6 percent utilization. Power at the workload rose by 0.37 mW to 51.83 mW, within the
52.5 mW of this release.

R32 Record of release 1.4
=========================

R32 is the whole sign-off run of the layout of R31 (the same files, made again from the committed
sources in the working tree) with ``--record``, which wrote the figures of the table above into
runs/signoff.csv. Every check passed. The mutants check caught 29 of 30 mutants and 19 of 20 in
control logic; the survivors are mutant 27 (R30) and mutant 92, the V-6 survivor of every release
since 1.1. Coverage is 98.98 percent of lines and 98.39 percent of branches. The project's own
checks on the same layout gave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - make mbist-faults
     - 18 of 18 fault runs pass on the RTL and on the final netlist
   * - make sram-clocks
     - 12 macros within 12 ps of their registers
   * - make spares
     - 80 clusters, 1.32 percent of the standard-cell area, farthest site 17.84 um
   * - make macro-power
     - every macro within 0.5 percent of its access rate times its energy
   * - make model-budgets
     - 581 ports meet setup at SS (worst +71.5 ps), 579 meet hold at FF (worst +24.2 ps)
   * - make abstract-compare
     - 587 pins and the outline equal to release 1.1
   * - make check-final
     - 20 chains, no flop outside a chain but the synchronizers and the unused spares, 7.7 percent SLVT

R33 Metal revision 1 of release 1.4
===================================

``make metal-eco`` applied eco/release-1.4.changes to R32's layout: ID bit 0 moved from its TIELO
to its TIEHI, so that the block reads 0x42461401. eco/release-1.4.patch, written by
``scripts/metal_patch.sh``, sets RELEASE to 0x1401 and the bench, model and cases to match in a
copy of the sources, which was synthesized as the equivalence reference (81,074 cells). The stage
reported::

    layers touched         M1 V1 M2 V2 M3
    nets compared          92230
    nets unchanged         92230
    nets rewired           2 of 2 changed

The sign-off run of ``signoff/bunburia_ftl_metal.toml`` with ``--record`` gave SIGNOFF PASS, with
29 checks passed. Its [frozen] table found no change to the base layers, the pins, the outline, V0
or any layer from V4 up. Every gate simulation of the final netlist read
``ID 42461401: block code 4246, release 1.4, metal revision 1``, and timing and power equal R32's.
The revision proves the stage on this layout and is not released.

R34 and R35 Release build
=========================

R34 is ``make signoff`` in a fresh clone of commit f7c9628, the sources of release 1.4, with the
locked limits beside it and an empty build folder and HOME. All 40 of the project's steps passed in
103 minutes::

    mbist-faults           PASS    52 s
    signoff-run            PASS  2346 s
    mbist-power            PASS   521 s
    metal-signoff          PASS  2428 s
    40 passed, 0 failed

Its layout equals R32's: the final DEF and netlist are the same byte for byte. The block's whole
sign-off run gave SIGNOFF PASS with 30 checks passed, the record of R32 met, and the metal
revision's run gave SIGNOFF PASS with the record of R33 met. ``make mbist-faults`` passed its 18
runs on the RTL and the final netlist, and ``make mbist-power`` gave 88.41 mW and 0.62 percent, as
R31 did. R35 ran ``signoff run signoff/bunburia_ftl.toml --release`` on R34's build and gave
SIGNOFF PASS, with 30 checks passed. CI (``.ci/run``) passed its 34 steps on a clean clone of the same commit in 18 minutes.

.. ----------------------------------------------------------------
.. r19-release-1.5.rst : release 1.5, the derivative beside the block
.. ----------------------------------------------------------------

R40 and R41 Whole runs over the memory-test windows
===================================================

Release 1.5 runs every sign-off configuration with the release bars, and the two memory-test
window configurations had only been run with ``--only power,ir`` before. Both were given the
[frozen] table of their design and run whole with ``--record``, so that runs/signoff.csv holds a
record for each.

R40, the block's window, gave SIGNOFF PASS with 29 checks passed and 88.41 mW, 0.62 percent of IR
drop, the figures of R31. R41, the derivative's window, passed every check but one::

    ERROR frozen       0 of 1 items passed, 22 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL bunburia_ftl8_mbist (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The derivative's [frozen] start was the final DEF of its freeze commit d15ae68, rebuilt by
``make ftl8-frozen-start``. That DEF equals the released one byte for byte (sha256 a836b746...),
since no layout input has changed since the freeze, and the sign-off command refuses a start that
is the final layout. The pins, pin order and outline that the table keeps are fixed by the
floorplan, so the start is now the freeze's floorplan DEF from the same rebuild. With it the frozen
check passed in 110 s, and a copy of that DEF with pilot_tvalid moved 47 um north was refused::

    FAIL  frozen       1 of 3 items passed, 99 s
            fail pins: 1 changes: pilot_tvalid (was M4 0.0 150.0 0.084 150.024, is M4 0.0 102.864 0.084 102.888)
            fail pin_order: 3 changes: pilot_tdata[157] (...), pilot_tready (...), pilot_tvalid (...)

R41 wrote the record of the derivative's window (90.04 mW, 0.62 percent) before it failed on the
frozen check, and the release runs repeat it with the new start.

R42 Metal revision 1 of the derivative
======================================

The block's metal-only stage was run on the derivative's own layout. The change list is the
block's, since the tie pair of ID bit 0 has the same instance names in both netlists, and the patch
of the sources, ``eco/bunburia_ftl8-release-1.4.patch``, is written by ``scripts/metal_patch.sh
--lanes 8`` so that it rewrites the ID in tests/cases8 too. The stage changed 2 nets and held
108,340, with no router violation. The changed net, 0.45 um long, uses V1, M2, V2 and M3 and the
M1 pads of its vias, so the masks M1, V1, M2, V2 and M3 change, as in the block's revision (R33). No
spare cell was used. R42 is the whole sign-off run of ``signoff/bunburia_ftl8_metal.toml`` with
``--record``:

    PASS  frozen       16 of 16 items passed, 335 s
    PASS  gatesim      24 of 24 items passed, 2364 s
    SIGNOFF PASS bunburia_ftl8_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 cells added, removed, resized or moved and 1 net rerouted, and every layer
from V4 up, V0 and the base layers unchanged. The gate simulations of the final netlist print
``ID 42461401: block code 4246, release 1.4, metal revision 1``. Timing and power equal those of
the base layout (+20.8 ps, +7.5 ps, 79.29 mW).

R43 and R44 Release runs
========================

Release 1.5 is commit 87dc8d3. It was cloned afresh into an empty folder, with the build folder a
link to an empty folder and an empty HOME, and two runs were started in it a minute apart: ``make
signoff`` (the block) and ``make signoff-ftl8`` (the derivative). Each ends with three whole
sign-off runs, every one with ``--release`` (``SIGNOFF_BARS``): the design's layout, its memory-test
window and its metal revision 1. The six runs are named below; the block's are R44a to R44c and the
derivative's R43a to R43c.

``make signoff`` passed all 46 steps in 218 minutes, and ``make signoff-ftl8`` all 36 steps in
219 minutes. The last steps of each rebuilt both designs and checked their synthesized netlists and
final DEFs against the committed digests: the block's against release 1.4's
(``block-unchanged``), which release/1.5 repeats, and the derivative's against release/1.5
(``derivative-unchanged``). The seconds of the longest steps::

    make signoff                              make signoff-ftl8
    signoff-run      (R44a)    3836 s         ftl8-signoff-run      (R43a)   4009 s
    mbist-signoff    (R44b)    3873 s         ftl8-mbist-signoff    (R43b)   3917 s
    metal-signoff    (R44c)    3637 s         ftl8-metal-signoff    (R43c)   3772 s
    finish                      328 s         ftl8-finish                     414 s
    lanes                       295 s         ftl8-metal-eco-fails            221 s
    metal-eco-fails             183 s         ftl8-mbist-faults               166 s
    block-unchanged               1 s         derivative-unchanged              2 s
    46 passed, 0 failed                       36 passed, 0 failed

The six whole runs, each with ``--release``:

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - Run
     - Configuration
     - Result
     - Figures
   * - R44a
     - signoff/bunburia_ftl.toml
     - SIGNOFF PASS, 30 checks
     - +24.0 ps setup at SS, +7.3 ps hold at FF, 51.83 mW, IR 0.62 percent (VDD), skew 10.7 ps,
       1,637 cycles x 2, latency 40, 80,309 synthesized cells; record met (21 of 21)
   * - R44b
     - signoff/bunburia_ftl_mbist.toml
     - SIGNOFF PASS, 30 checks
     - 88.41 mW over the memory-test window, IR 0.62 percent (VDD), 0.40 percent (VSS)
   * - R44c
     - signoff/bunburia_ftl_metal.toml
     - SIGNOFF PASS, 30 checks
     - frozen 16 of 16 against the block: 0 cells added, removed, resized or moved, 1 net rerouted; ID 42461401 in 48 gate-simulation lines of the final netlist; timing and power those of R44a
   * - R43a
     - signoff/bunburia_ftl8.toml
     - SIGNOFF PASS, 30 checks
     - +20.8 ps, +7.5 ps, 79.29 mW, IR 0.63 percent (VDD), skew 13.7 ps, 410 cycles x 8, latency
       38, 96,156 synthesized cells, die 33,621 um2 (goal at most 33,622 met); record met
   * - R43b
     - signoff/bunburia_ftl8_mbist.toml
     - SIGNOFF PASS, 30 checks
     - 90.04 mW over the memory-test window, IR 0.62 percent (VDD), 0.59 percent (VSS)
   * - R43c
     - signoff/bunburia_ftl8_metal.toml
     - SIGNOFF PASS, 30 checks
     - frozen 16 of 16 against the derivative: 0 cells added, removed, resized or moved, 1 net rerouted; ID 42461401 in 48 gate-simulation lines of the final netlist; timing and power those of R43a

In each of the design's runs the frozen check passed with 0 changes of pins, pin order and outline:
the block's against the release 1.0 layout rebuilt from its own commit, and the derivative's
against the floorplan rebuilt from its freeze commit d15ae68. The derivative's goals check passed 5
of 5 items, the die area among them. The verdict lines::

    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal those of the records: R32 (block), R31 and R40 (block window), R33 (block metal
revision), R37 (derivative), R41 (derivative window) and R42 (derivative metal revision). The
sign-off command's netlist-against-RTL comparison left 1,001 of 44,015 compare points of the block
(R44a, R44b) and 1,861 of 47,222 of the derivative (R43a, R43b), all in the lanes' multipliers, to
20,000 random cycles rather than a proof; the project's own equivalence check
(``make equiv``, ``make ftl8-equiv``) proved both final netlists against their RTL in full in the
same clone.

After the runs, ``sha256sum -c`` of release/1.5 in the clone's build folder passed for both designs
(synth/bunburia_ftl.v, pnr/6_final.def; synth/bunburia_ftl8.v, pnr/6_final.def), and the block's
file equals release 1.4's.

CI (``.ci/run``) passed all 56 steps on a clean clone of the same commit, with an empty HOME, in 63
minutes, run at a lower priority beside the release runs. It passed all 56 steps again on a clean clone of commit
0302b8c, which adds only this record and the documents, in 53 minutes.

.. ----------------------------------------------------------------
.. r21-respin-1.6.rst : release 1.6, SRAM gates and respin
.. ----------------------------------------------------------------

R53 SRAM macro clock gates on scan_en
=====================================

Each SRAM wrapper clocks its macro through a clock gate whose test enable the RTL ties low, so that
the macro, which is in no chain, is clocked by its enable in shift as in function. The floorplan's
scan swap ended with a loop that joined the SE pin of every ICG instance not already on scan_en,
chosen by master name alone. The twelve macro gates were joined too, and in the first layouts of
release 1.6 (commit 243d9b9) every macro took a clock edge in each shift cycle, with its enable,
address and data driven by shifting flops. The equivalence checks hold scan_en at 0, the scan
simulation checks only the chains and the shift timing only times the extra pins, so nothing saw
it.

The netlist ties SE low with a tie cell both for the macro gates and for the 844 gates (985 in the
derivative) that synthesis infers, so a constant SE does not tell them apart. The loop now joins
only the gates that the RTL does not place through its own clock gate cell (``rtl_gate_pattern``
in flow/settings.tcl) and leaves the others with the test enable that the RTL gives them::

    scan_swap: 14300 flops swapped, 35 synchronizer flops kept, 844 clock gates joined to scan_en, 12 kept off it
    scan_swap: 15369 flops swapped, 35 synchronizer flops kept, 985 clock gates joined to scan_en, 12 kept off it

The layout check gained a rule that every SRAM macro is clocked by a clock gate whose test enable is
driven by a tie-low cell. R53 is that check run on both final layouts of 243d9b9, rebuilt from that
commit (their netlist and DEF digests equal those of the first release/1.6 digests). It fails on
all twelve gates of each design, whose SE pins sit on branches of the scan_en buffer tree::

    FAIL: clock gate g_reference\[0\].u_reference_store.g_bank\[0\].u_sram.u_macro_gate.u_cell of macro
          g_reference\[0\].u_reference_store.g_bank\[0\].u_sram.u_macro has its test enable on net net7329, not tied low
    ...
    sram clock gates: 0 with the test enable tied low
    check_layout: 12 failures

On the new layouts ``make check-final`` and ``make ftl8-check-final`` report ``sram clock gates: 12
with the test enable tied low``, and ``make check-layout-sram-gate-fails`` (with its ftl8- form)
moves one history macro gate's SE onto scan_en in a copy of the final DEF and sees it refused.
The scan_en tree lost the twelve pins:

================  ===============  ===============
scan_en pins      First layouts    Release layouts
================  ===============  ===============
bunburia_ftl      15,188 (888)     15,176 (876)
bunburia_ftl8     16,398 (1,029)   16,386 (1,017)
================  ===============  ===============

The gate counts are in brackets. The layouts were made afresh rather than patched on the routed
databases, because the SRAM clock fix below changes the clock tree stage of both designs anyway.

The same probe bench on the RTL that measured the crossing times of Bunburia-FTL Interface, section
4.3 (12 phases of ring_clk against core_clk, outside the project's runs) showed that after a core
reset the first snapshot confirms the reset bank selection before the replay applies the ring
copy's. Reference writes at ring_clk edges 8 to 12 after the release are judged against bank 0
active. This is listed as design review RW-11, and the interface states the window.

SRAM gate taps
==============

In the derivative's first layout one reference macro was clocked 15.1 ps after its registers, over
the 12 ps bar of ``make sram-clocks``. The clock tree stage chose each gate's tap for the least miss
from the registers' mean arrival and could only add a buffer in front of an early macro, and
routing added 6.8 ps. The tap is now aimed ``sram_gate_lead`` (3 ps) ahead of the registers, with a
late miss weighted ``sram_gate_late_weight`` (3) times, as the trial R52 of the previous record did.
The worst lead of any macro at SS (positive: the macro's clock ahead of its registers) is given in
the table below, from ``build/pnr/sram_clocks.rpt`` and its derivative form.

================  ===============  ===============
Worst lead        First layouts    Release layouts
================  ===============  ===============
bunburia_ftl      -5.3 ps          +11.0 ps
bunburia_ftl8     -15.1 ps         -7.5 ps
================  ===============  ===============

Every SRAM path and gate enable is met in both. The ECO stage's figures of the new layouts are
setup +19.2 and +19.5 ps at SS and hold +8.1 ps at FF in both designs.

Respin against release 1.5
==========================

``make gds-compare`` XORs every layer against release 1.5 rebuilt from 87dc8d3. The block differs in
22 of 43 layers (33,780,166 shapes) and the derivative in 22 of 43 (41,968,182 shapes). The
release digests, abstract references, loop reports, spare inventories and pictures were written
again from the new layouts. Pins, outline, reserved tracks and straps are unchanged, so the
generated pin tables stay as they were.

R54 Records
===========

The layouts moved the recorded figures by up to 1.3 percent (wire length, cell area after repair,
power), within the 2 percent that the record allows, but the record was renewed before the release
runs. R54a to R54f are partial runs with ``--record`` of the timing, placement, routing, size,
crossings, power and IR checks, three at a time with two jobs each. Each gave SIGNOFF PARTIAL with
14 checks passed. The bench, coverage, equivalence and DRC checks were not run, since the RTL is
unchanged and the release runs make them. The figures against the record of the first build are
given in the table below.

=================================  ============  ============
Figure                             First build   This build
=================================  ============  ============
Block setup at SS                  +21.8 ps      +24.9 ps
Block hold at FF                   +7.2 ps       +7.5 ps
Block power at the workload        51.91 mW      51.83 mW
Block power in the test window     88.53 mW      88.28 mW
Block wire length                  480,699 um    484,117 um
Derivative setup at SS             +21.4 ps      +24.5 ps
Derivative hold at FF              +7.9 ps       +7.6 ps
Derivative power at the workload   79.75 mW      79.61 mW
Derivative power in test window    90.33 mW      90.06 mW
Derivative wire length             524,979 um    518,491 um
=================================  ============  ============

R55 and R56 Release runs
========================

Release 1.6 is commit 1e14ad9. In one clean clone of it, with an empty build folder and HOME,
``make signoff`` and ``make signoff-ftl8`` were started together. ``make signoff`` passed all 57 steps in 187 minutes and ``make
signoff-ftl8`` all 44 in 188 minutes. Each ended with three
whole sign-off runs with ``--release``: the block's layout (R55a), its memory-test window (R55b) and
its metal revision 1 (R55c), and the derivative's (R56a to R56c). All six gave SIGNOFF PASS with 30
checks passed and the record met::

    SIGNOFF PASS bunburia_ftl: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bunburia_ftl8_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal R54's, and those of the whole runs are given in the table below.

=================================  ============  ============
Figure                             R55           R56
=================================  ============  ============
Setup at SS, func                  +24.9 ps      +24.5 ps
Setup at SS, shift                 +6,902 ps     +6,981 ps
Hold at FF, func and shift         +7.5 ps       +7.6 ps
Port skew, core_clk, func          19.9 ps       15.4 ps
Power at the workload              51.83 mW      79.61 mW
IR drop at the workload            0.64 %        0.64 %
Power in the test window           88.28 mW      90.06 mW
IR drop in the test window         0.72 %        0.79 %
Placed cells                       93,274        109,130
DRC markers not judged             81,285        93,953
Compare points left to random      1,007         1,855
=================================  ============  ============

The DRC deck ran on 66 of the block's 330 windows and 74 of the derivative's 368, and the rest of
each die was not checked by it. No antenna check ran, because the kit has no antenna rules. In the
block the markers that are not judged fall in 13 rules, against 14 in the first build. The
project's steps ``sram-clocks``, ``ftl8-sram-clocks``, ``check-final``
and ``check-layout-sram-gate-fails`` with its ftl8- form passed in the same build, and the digests
of the build equal release/1.6 (``block-unchanged``, ``derivative-unchanged``).

Both metal revisions read ID 0x42461601 on their final netlists and changed two nets each. The
block's reroute touches M1, V1 and M2, the derivative's M1 to M4 and V1 to V3, all within the M1 to
M4 that the stage allows.

CI (``.ci/run``) on a clean clone of 1e14ad9, with an empty HOME and beside the release runs, passed
66 of 66 steps in 51 minutes.

.. ----------------------------------------------------------------
.. r13-power-measure.rst : power of release 1.1 taken apart
.. ----------------------------------------------------------------

R19 Power of release 1.1 at the workload
========================================

Release 1.1 (commit 77b9a2f) signs off at 94.4 mW, and 70 mW of that is in
the twelve SRAM macros. Their Liberty models charge 1.345 pJ on each edge
of clk whether ce_in is high or not, so every macro draws 2.69 pJ a cycle
at an idle clock. R19 measures where the power goes before the macro
clocks are gated, so that the saving of that change, and the next one, can
be predicted and checked.

R19 is the sign-off command's power group on the release 1.1 layout
(build/r11pnr, the final database of the ECO flow), run from a tree of
commit 77b9a2f with its own synthesis (78,186 cells, as in R16)::

    signoff run signoff/bunburia_ftl.toml --only power -D pnr_dir=.../r11pnr \
        -D synth_dir=.../synth -j 4 --out build/power/so11

It took 279 s and gave 94.398 mW, the figure of R16 and of the record
(94.3979 mW). Every figure below is from that run's folder: report.json,
power/instances.tsv, activity/activity.tcl and layout/final.v, taken apart
by ``make power-breakdown POWER_RUN=build/power/so11``, unless a line says
otherwise. The power of the macros rests on the kit's abstract SRAM models,
so all figures are estimates.

The power window is the whole workload run (``+test=workload
+period_ns=0.678168``), from time 0 to the bench's $finish at
15,614.34 ns, which holds 23,030 core clock cycles. The simulator's 1 ps step makes the period 678 ps, so the activity
is at 1474.92 MHz and each macro's clock pin draws 3.9675 mW in the table,
0.025% above 2.69 pJ at 1474.56 MHz (3.967 mW).

Power split
-----------

The split below sums the rows of power/instances.tsv by group. Clock
buffers and inverters are the cells found by tracing back from every
register, gate and macro clock pin to the clock ports. The switching power
of a net is counted at its driver, so the clock tree's row holds the load
of every clock pin it drives. Power is in mW.

===========================  ======  ========  =========  =======  ======
Group                        Cells   Internal  Switching  Leakage  Total
===========================  ======  ========  =========  =======  ======
SRAM macros                  12      47.679    0.020      1.547    49.245
Per-macro power added        12                                    20.800
Clock buffers, inverters     585     1.927     3.501      0.019    5.447
Clock gates (ICG)            846     0.835     0.438      0.041    1.314
Registers                    13,667  9.302     0.597      0.443    10.342
Combinational and other      67,142  3.014     3.010      1.225    7.250
Total                                62.757    7.566      3.275    94.398
===========================  ======  ========  =========  =======  ======

Of the macros' internal power, 47.611 mW is the clock pins (twelve times
3.9675 mW, from the clk toggle rate of each macro in the activity file)
and 0.068 mW the other pins. The added power is the specification's 2.0 mW
per history macro and 1.2 mW per reference macro. The sign-off report
gives the same groups in its own terms (clock 6.761, sequential 10.342,
combinational 7.250, macro 70.045 mW).

The registers' internal power was split at the clock pin by
power/flop_power.tcl. It computes each register's power with the run's
parasitics and activity, then again with every pin but CLK held still, so
that only the clock pin's energy remains. The first pass equals the
sign-off table (9.302 mW internal, 0.597 mW switching).

==================================  ======
Register power                      mW
==================================  ======
Clock pin, internal                 6.630
Other pins (Q, D, SI), internal     2.672
Switching of the Q nets             0.597
Leakage                             0.443
==================================  ======

Of the 6.630 mW at the clock pins, 1.562 mW is in registers behind a clock
gate and 5.068 mW in the registers without one.

Macro access rates
------------------

The access rate of a macro is the share of core clock cycles in which it
samples ce_in high. It was counted by the testbench with power/macro_access.sv
bound into each SRAM wrapper (``make macro-access`` in the release 1.1 tree),
in the same run and window as the power. The duty of each ce_in pin in
activity/activity.tcl of R19 gives the same rates to four places. The
table below gives the counts and the saving that gating the macro's clock
on its accesses should bring, (1 - rate) x 3.967 mW.

====================================================================  ========  ======  ======  ======
Macro                                                                 Accesses  Rate    Duty    Saving
====================================================================  ========  ======  ======  ======
u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram.u_macro    4,920     0.2136  0.2136  3.119
u_front_correlator.g_cell[0].g_antenna[1].u_history.u_sram.u_macro    4,920     0.2136  0.2136  3.119
u_front_correlator.g_cell[0].g_antenna[2].u_history.u_sram.u_macro    4,920     0.2136  0.2136  3.119
u_front_correlator.g_cell[0].g_antenna[3].u_history.u_sram.u_macro    4,920     0.2136  0.2136  3.119
u_front_correlator.g_cell[1].g_antenna[0].u_history.u_sram.u_macro    4,920     0.2136  0.2136  3.119
u_front_correlator.g_cell[1].g_antenna[1].u_history.u_sram.u_macro    4,920     0.2136  0.2136  3.119
u_front_correlator.g_cell[1].g_antenna[2].u_history.u_sram.u_macro    4,920     0.2136  0.2136  3.119
u_front_correlator.g_cell[1].g_antenna[3].u_history.u_sram.u_macro    4,920     0.2136  0.2136  3.119
g_reference[0].u_reference_store.g_bank[0].u_sram.u_macro             0         0       0       3.967
g_reference[0].u_reference_store.g_bank[1].u_sram.u_macro             676       0.0294  0.0294  3.850
g_reference[1].u_reference_store.g_bank[0].u_sram.u_macro             0         0       0       3.967
g_reference[1].u_reference_store.g_bank[1].u_sram.u_macro             676       0.0294  0.0294  3.850
Total                                                                                           40.587
====================================================================  ========  ======  ======  ======

Accesses are out of 23,030 cycles, and the saving is in mW. The sign-off
command's own clock count of the same run is 23,029 rising edges. In the
workload the first bank of each cell's reference store is neither read nor
written, so its macro would see no clock edge at all.

Gating every macro's clock on its accesses should therefore bring the macro
group from 70.05 to 29.46 mW and the block from 94.40 to 53.81 mW, before
the small cost of the twelve added gates (the 846 gates of R19 draw 1.6 uW
each on average). The same counting run on the current RTL, in which each
macro's clock passes a gate, gives the same access counts, and as many
rising edges at each macro's clk pin as accesses.

Register clock gating
---------------------

Each register's clock was traced from its CLK pin through buffers and
inverters to the first clock gate or to a clock port. For every register
the trace agrees with the activity file: a clock pin toggles less often
than its port exactly when a gate lies on its path. 9,100 of the 13,667
registers (66.6%) are clocked through a gate.

=========  =========  =====  ======
Clock      Registers  Gated  Share
=========  =========  =====  ======
core_clk   12,816     8,798  68.6%
ring_clk   851        302    35.5%
Total      13,667     9,100  66.6%
=========  =========  =====  ======

Of the 846 gates, 832 hold seven or eight registers each, because synthesis
gives a wide enable several gates of eight. Only 14 gates hold 32
registers or more (2,718 registers), and their flop-weighted mean enable
duty (the ENA pin's duty in the activity file) is 0.0243. Over all gated
registers the weighted duty is 0.1456. The twenty largest gates are listed
below, with the register they clock and the number of further registers
behind the same gate.

===================================================================  =====  ======  =====================================================================
Gate                                                                 Flops  ENA     Register
===================================================================  =====  ======  =====================================================================
u_loop_engine.g_cell[0].u_angle_unit.u_clock_gate.u_cell             1101   0.0104  u_loop_engine.g_cell[*].u_angle_unit.angle (and 17 more)
u_loop_engine.g_cell[1].u_angle_unit.u_clock_gate.u_cell             1101   0.0104  u_loop_engine.g_cell[*].u_angle_unit.angle (and 17 more)
u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram           50     0.1068  u_history.u_sram.read_data
u_front_correlator.g_cell[1].g_antenna[0].u_history.u_sram           50     0.1068  u_history.u_sram.read_data
u_front_correlator.g_cell[0].g_antenna[1].u_history.u_sram           48     0.1068  u_history.u_sram.read_data
u_front_correlator.g_cell[0].g_antenna[2].u_history.u_sram           48     0.1068  u_history.u_sram.read_data
u_front_correlator.g_cell[0].g_antenna[3].u_history.u_sram           48     0.1068  u_history.u_sram.read_data
u_front_correlator.g_cell[1].g_antenna[1].u_history.u_sram           48     0.1068  u_history.u_sram.read_data
u_front_correlator.g_cell[1].g_antenna[2].u_history.u_sram           48     0.1068  u_history.u_sram.read_data
u_front_correlator.g_cell[1].g_antenna[3].u_history.u_sram           48     0.1068  u_history.u_sram.read_data
g_reference[0].u_reference_store.g_bank[0].u_sram                    32     0       g_reference[*].u_reference_store.g_bank[*].u_sram.read_data
g_reference[0].u_reference_store.g_bank[1].u_sram                    32     0.0271  g_reference[*].u_reference_store.g_bank[*].u_sram.read_data
g_reference[1].u_reference_store.g_bank[0].u_sram                    32     0       g_reference[*].u_reference_store.g_bank[*].u_sram.read_data
g_reference[1].u_reference_store.g_bank[1].u_sram                    32     0.0271  g_reference[*].u_reference_store.g_bank[*].u_sram.read_data
u_front_correlator.clockgate$_76                                     8      0.1068  u_front_correlator.g_cell[*].g_antenna[*].u_history.even_pair
u_front_correlator.clockgate$_77                                     8      0.1068  u_front_correlator.g_cell[*].g_antenna[*].u_history.even_pair
u_front_correlator.clockgate$_78                                     8      0.1068  u_front_correlator.g_cell[*].g_antenna[*].u_history.even_pair
u_front_correlator.clockgate$_79                                     8      0.1068  u_front_correlator.g_cell[*].g_antenna[*].u_history.even_pair
u_front_correlator.clockgate$_171                                    8      0.2136  u_front_correlator.g_cell[*].g_antenna[*].u_history.port_address
u_front_correlator.clockgate$_164                                    8      0.1068  u_front_correlator.g_cell[*].g_antenna[*].u_history.port_data
===================================================================  =====  ======  =====================================================================

The capture gates of the SRAM wrappers are named by their wrapper (the
cell is u_capture_gate.u_cell), and their history registers lie under the
same u_front_correlator.g_cell[*].g_antenna[*] prefix. The history capture
gates hold 48 to 50 registers, because only that many of the 64 read_data
bits remain after synthesis. Taken together, the 846 gates have
102 enable nets behind their buffers, and the 85 enable nets that gate 32
registers or more (8,884 registers) have a weighted duty of 0.1474.

Registers with no gate
----------------------

The 4,567 registers with no gate fall into 190 registers of the RTL, when
bit and generate indices are folded. The kind is the register's form after
synthesis: DFF has no enable, DFFE has one that synthesis left as a hold
multiplexer, and the S forms add a synchronous reset.

======  =========  ==============
Kind    Registers  Clock pin, mW
======  =========  ==============
DFF     2,338      2.796
DFFE    1,596      1.510
SDFFE   453        0.535
SDFF    180        0.227
======  =========  ==============

The largest of them are listed below. Toggles are the Q pin's toggles per
cycle of its own clock, averaged over the register's bits, and "still"
counts bits that never changed in the run. The last two columns are the
register's whole power and the part of it at the clock pins, in mW.

=====================================================================  ========  =====  =======  =====  =====  =====  =====
Register                                                               Clock     Flops  Toggles  Still  Total  Clock  Kind
=====================================================================  ========  =====  =======  =====  =====  =====  =====
u_loop_engine.g_cell[*].u_phase_generator.fifo_entry                   core_clk  512    0.0005   48     0.828  0.670  DFFE
u_front_input.u_pilot_input.antenna_data                               core_clk  256    0.1072   0      0.440  0.309  DFF
u_front_input.u_pilot_input.input_data                                 core_clk  256    0.1072   0      0.425  0.309  DFF
u_front_input.g_antenna[*].u_joint_estimator.estimate                  core_clk  192    0.1522   0      0.380  0.236  DFF
u_front_input.g_antenna[*].u_joint_estimator.weighted_imag             core_clk  160    0.1480   0      0.303  0.194  DFF
u_front_input.g_antenna[*].u_joint_estimator.weighted_real             core_clk  160    0.1483   0      0.303  0.194  DFF
u_front_input.g_antenna[*].u_joint_estimator.numerator_imag            core_clk  152    0.1068   0      0.260  0.184  DFF
u_front_input.g_antenna[*].u_joint_estimator.numerator_real            core_clk  152    0.1067   0      0.260  0.184  DFF
u_front_input.g_antenna[*].u_joint_estimator.element_difference        core_clk  136    0.1070   0      0.227  0.164  DFF
u_front_input.g_antenna[*].u_joint_estimator.element_sum               core_clk  136    0.1071   0      0.228  0.164  DFF
u_loop_engine.g_cell[*].u_loop_filter.freq_integrator                  core_clk  80     0.0001   18     0.118  0.097  SDFFE
u_loop_engine.g_cell[*].u_loop_filter.time_integrator                  core_clk  80     0.0001   18     0.118  0.097  SDFFE
u_core_registers.slot_distance                                         core_clk  64     0.0000   61     0.112  0.084  DFFE
u_core_registers.slot_freq_ki                                          core_clk  64     0.0000   57     0.099  0.077  DFFE
u_core_registers.slot_freq_kp                                          core_clk  64     0.0000   62     0.099  0.077  DFFE
u_core_registers.slot_time_ki                                          core_clk  64     0.0000   48     0.100  0.077  DFFE
u_core_registers.slot_time_kp                                          core_clk  64     0.0000   50     0.100  0.077  DFFE
u_front_correlator.g_cell[*].g_antenna[*].u_history.read_address1      core_clk  64     0.0266   0      0.094  0.077  DFF
u_front_correlator.g_cell[*].g_antenna[*].u_history.read_address2      core_clk  64     0.0266   0      0.094  0.077  DFF
u_ring_node.copy_distance                                              ring_clk  64     0.0000   61     0.015  0.010  DFFE
u_ring_node.copy_freq_ki                                               ring_clk  64     0.0000   57     0.015  0.010  DFFE
u_ring_node.copy_freq_kp                                               ring_clk  64     0.0000   62     0.015  0.010  DFFE
u_ring_node.copy_time_ki                                               ring_clk  64     0.0001   48     0.015  0.010  DFFE
u_ring_node.copy_time_kp                                               ring_clk  64     0.0001   50     0.015  0.010  DFFE
u_loop_engine.g_cell[*].u_phase_generator.product                      core_clk  60     0.0018   0      0.093  0.072  DFF
=====================================================================  ========  =====  =======  =====  =====  =====  =====

Two groups stand out. The phase generators' fifo_entry (512 registers) has
an enable but no gate, and its bits change about once in 2,000 cycles, so
0.67 mW of its 0.83 mW is at the clock pins. The pilot input and joint
estimator pipeline of u_front_input (the nine DFF groups of 136 to 256
registers above, 1,600 registers in all) has no enable at all. It draws
2.83 mW, 1.94 mW of it at the clock pins, while its bits change in 11 to
15% of cycles. A gate on the valid of each stage would remove most of that
clock power, by as much as the stages are idle. The seven slot registers of
u_core_registers above (400 registers) hardly change and draw 0.64 mW,
0.49 mW of it at the clock pins. Their ring copies run at 200 MHz and cost
little.

Threshold voltage and leakage
-----------------------------

The share below counts placed cells as the layout check does (fill and
decap left out, tap cells kept), and area as the Liberty area of the
standard cells (12,795.5 um2, the cell_area_um2 of the record). Leakage is
from power/instances.tsv.

==========  ======  =====  ========  =====  =======
Kind        Cells   Share  Area um2  Share  Leakage
==========  ======  =====  ========  =====  =======
LVT         77,125  88.0%  11,546.8  90.2%  0.944
SLVT        10,515  12.0%  1,248.7   9.8%   0.785
Macros      12                              1.547
Total       87,652         12,795.5         3.275
==========  ======  =====  ========  =====  =======

SLVT is 12.0% of the cells, under the specification's 28% (12.8% of the
standard cells that are not taps), and draws 45% of the standard-cell
leakage. Synthesis chose 1,048 SLVT cells (1.3%, by its cell counts), and
the layout's repair added the rest. Leakage is 3.5% of the block's power.

Per-macro power check
---------------------

scripts/macro_power.py compares each macro's power in a sign-off table
(table total plus the specified power) with its access rate times the clk
energy of the kit's Liberty (1.345 pJ rise plus 1.345 pJ fall), at
1474.56 MHz, plus the table's leakage and the specified power, and fails
any macro more than 10% off. ``make macro-power-fails
MACRO_BAD_TABLE=tests/cases/macro_power_r11.tsv`` gives it the 12 macro
rows of R19 with the access counts of the gated RTL, and the check refuses
them (the target's default input is now the open-gate table of R20)::

    FAIL g_reference[0].u_reference_store.g_bank[0].u_sram.u_macro: measured 5.296 mW, expected 1.329 mW, off by +298.6%
    FAIL g_reference[0].u_reference_store.g_bank[1].u_sram.u_macro: measured 5.298 mW, expected 1.445 mW, off by +266.6%
    FAIL u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram.u_macro: measured 6.110 mW, expected 2.976 mW, off by +105.3%
    macro-power refused the table of ungated macros, as it must

A table made from the same rows, with each macro's clock-pin energy scaled
to its access rate, passed with deviations of 0.0 to +0.4%. It was a trial
of the check only and is not kept. A table with three macros removed, a
line with a word in place of a number and a missing file each failed with
exit 1.

What was not measured
---------------------

No release 1.2 layout exists yet, so the saving above is a forecast from
the release 1.1 figures. ``make macro-power`` reads the table of the whole
sign-off run in build/signoff, which at this point holds an older run of
release 1.0. It must be run after the whole sign-off run of release 1.2.
Glitch power is left out, because the sign-off activity comes from a
simulation without cell delays. The register split at the clock pin was
computed by the layout tool's timer, not by the sign-off command, and
agrees with its table to five places.

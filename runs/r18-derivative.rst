.. ----------------------------------------------------------------
.. r18-derivative.rst : eight-lane derivative bunburia_ftl8, first pass
.. ----------------------------------------------------------------

R36 First whole sign-off run of the derivative
==============================================

bunburia_ftl8 is the block's top renamed, at LANES = 8, over the shared units of release 1.4
(Bunburia-FTL Plan, section 14). Its first synthesis gave 96,168 cells and 15,404 registers,
13,406.2 um2 of standard cells, against an estimate of about 97,700 cells, so the run was not
stopped for size (DV-4). The correlator grew by 15,797 cells and the rest of the design by 50. The
outline derived from that netlist by the block's rule is 2,745 sites by 820 rows, a core of
148.23 x 221.40 um and a die of 150.39 x 223.56 um (33,621.2 um2).

The floorplan takes the block's macro places, and the pins are placed by the block's edge rules
over the longer edges. The first placement put the memory-test controller's region (74 um from
the core's west edge, as in the block) among the lanes, whose registers reach 96 um at eight lanes.
The region was moved to 96 um, east of the lanes, and the layout was redone. Placed timing at SS,
with scan flops, clock gates, OCV and uncertainty, met by 17.4 ps against the bar of -34 ps, so
no RTL change was needed and the RTL was frozen as it stood. Global and detailed routing ended with
no overflow and no violation, and the ECO stage started from +15.6 ps at SS and +7.1 ps at FF.

The first attempt at R36 was stopped ten minutes in, because a make target rebuilt the layout
under it after the controller's region moved. R36 then ran on a copy of the final DEF, GDS and
netlists, which the rebuild after the freeze reproduced byte for byte. The derivative's bench was
being finished while R36 ran, so R37 repeats the run on the committed sources.

R36 gave SIGNOFF FAIL on one check, and every other check passed::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bunburia_ftl8: run once with --record, and commit it
    SIGNOFF FAIL bunburia_ftl8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The failures sorted by class are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Class
     - Failures
     - Cause
   * - Timing, electrical, clocks
     - 0
     -
   * - Layout, DRC, LVS, grid, IR
     - 0
     -
   * - Function (bench, gate simulation, coverage, mutants, equivalence, crossings)
     - 0
     -
   * - Record
     - 1
     - A new design has no row in runs/signoff.csv until a run with ``--record`` writes it

The figures of R36 are given in the table below, beside release 1.4 (R32).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - bunburia_ftl8 (R36)
     - bunburia_ftl (R32)
   * - Setup at SS, func
     - +20.8 ps (inside lane 0's multiplier)
     - +24.0 ps
   * - Hold at FF
     - +7.5 ps
     - +7.3 ps
   * - Shift setup at SS
     - +6,981 ps
     - +6,910 ps
   * - Port skew, core_clk, SS
     - 13.7 ps (limit 33.9)
     - 10.7 ps
   * - Clock slew at the registers, TT
     - 34.4 ps
     - 35.2 ps
   * - Power at the workload
     - 79.29 mW
     - 51.83 mW
   * - Static IR drop, VDD and VSS
     - 0.63%, 0.40%
     - 0.62%, 0.36%
   * - Cells counted by the sign-off run
     - 95,472 of 220,000
     - 80,309
   * - Placed cells, spares included
     - 108,651 (1,472 spares, 1.30%, reach 19.8 um)
     - 92,373
   * - Standard-cell area, routed
     - 15,772 um2 (70.0% of the core)
     - 13,508 um2 (71.6%)
   * - SLVT share of placed cells (layout check)
     - 12.0%
     - 7.7%
   * - Symbol, lanes, loop latency
     - 410 cycles x 8 = 3,280, 38 cycles
     - 1,637 x 2 = 3,274, 40 cycles
   * - Coverage, lines and branches
     - 99.93%, 99.30%
     - 98.98%, 98.39%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - DRC, LVS
     - 0 on 74 of 368 windows, clean
     - 0, clean

The power comes from the same workload run at eight lanes. Its symbols stream four times as fast,
so the history macros are enabled in 59.5 percent of the cycles. The split (``make
DESIGN=bunburia_ftl8 POWER_RUN=build/ftl8/signoff/r36 power-breakdown``) gives 21.31 mW in the
macros' Liberty model and 20.80 mW of specified macro power, 15.04 mW in 15,588 registers, 14.42 mW
of combinational logic, 5.28 mW of clock buffers and 2.45 mW of clock gates. No power target is
set for the derivative.

The mutants check left survivor 28, the skid buffer term of the core's START decision, which is the
block's survivor 27 and is proved equivalent at eight lanes too (``make start-idle``). The mutant of
V-6 is caught at eight lanes. The sign-off command's own netlist comparison settled 1,861 of 47,222
compare points in the lanes' multipliers by random simulation. The project's equivalence check
proves the final netlist against the RTL in full (``make ftl8-equiv``, 28 s).

The eight-lane paths were read from R36's SS timing, as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Setup slack at SS
   * - Antenna sum, carry-save stage of four products
     - +392 ps
   * - Antenna sum, final add and saturation
     - +43.7 ps
   * - Into the evaluation bypass register (V-2)
     - +315.7 ps
   * - From the bypass register to the fe\_ and eq\_ registers
     - +181.9 ps
   * - pilot_tready from pilot_tvalid, first beat accepted unseen
     - +51.8 ps
   * - Framing registers of the symbol control (cut symbol)
     - +57.7 ps

The project's own checks of the derivative passed on the same layout: the layout check, the scan
shift through all 20 chains (762 or 763 flops on chains 0 to 18, 887 on chain 19), the spare
report, the SRAM clock report (12 macros within 12 ps), the revision ties in both netlists,
equivalence, the memory test fault runs on the RTL (18 runs), the lane refusals and the order
case's refusal at eight lanes.

The block was rebuilt from the same sources after every change, and its synthesized netlist and
final DEF kept release 1.4's digests (``make block-unchanged``), also in the clean clone of the CI
run.

R37 Record of the derivative
============================

R37 repeats the whole run on the committed sources, on the same layout, with ``--record``, which
writes the derivative's row in runs/signoff.csv. The inputs that its report lists are those of
commit fad7616, whose testbench change (below) was committed while it ran. Every figure equals R36's,
and the derivative is signed off at its first pass::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=410 bench_lanes=8 bench_loop_latency_cycles=38 ... power_mw=79.29
             setup_slack_ns=0.020837 hold_slack_ns=0.007508 ... bench_symbol_lane_cycles=3280
    SIGNOFF PASS bunburia_ftl8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 40 minutes, and the machine's used memory peaked at 21.8 GB, with other runs beside
it for part of that time, so the derivative's size leaves room on this machine (DV-4).

The testbench change of fad7616 came from the CI run of 6d32a67, whose ``revision-bench-fails``
failed. The run had stopped after the power-up STATUS read on any earlier mismatch, so an inverted
release field was refused by the reset-timing probe and never reached the ID decode that the
target looks for. The run now stops there only when the lane count is wrong. Passing runs are
unchanged by it.

R38 The derivative from a clean clone
=====================================

R38 is ``make signoff-ftl8`` in a fresh clone of commit 247e19a, with an empty build folder and
HOME. A first attempt on 4db4052 failed one step: the memory-test fault runs on the derivative's
final netlist looked for the module bunburia_ftl::

    mbist_faults: FAIL cell models: build/ftl8/pnr/6_final.v: no module bunburia_ftl

The script now takes the top's name from the design file, and the attempt was stopped and started
again on the fixed commit. All 19 steps then passed in 57 minutes, and the final DEF and the
synthesized netlist equal those of R36 and R37 byte for byte. The steps and their results are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Result
   * - derived-top, derived-top-fails, derived-bench
     - The committed tops are those derived from the block's; a stale top is refused
   * - ftl8-lanes-fails, ftl8-order8-fails, ftl8-fifo8-mutant
     - A lost LANES = 8 refused three ways; the damaged race and the FIFO mutant refused at eight
       lanes
   * - ftl8-finish, ftl8-check-final
     - Layout to GDS in 194 s; layout check passed
   * - ftl8-scan-sim, ftl8-equiv
     - All 20 chains shift; final netlist proved equal to the RTL
   * - ftl8-spares, ftl8-sram-clocks, ftl8-revision-ties, ftl8-revision-ties-final
     - 1.30 percent, reach 19.8 um; 12 macro clocks within 12 ps; 16 tie pairs whole and side by side
   * - ftl8-mbist-faults
     - 18 runs on the RTL and 18 on the final netlist, each as the model expects
   * - xprop-ftl8
     - No unknown control output after reset, lanes 8
   * - ftl8-signoff-run
     - SIGNOFF PASS, 29 passed, the record of R37 met
   * - ftl8-mbist-power
     - 90.04 mW over the memory test window, IR drop 0.62 percent (VDD, a core_clk leaf buffer
       at 93.4, 184.4 um) and 0.59 percent (VSS, a reference macro's clock gate)
   * - block-unchanged
     - The block built in the same clone gives release 1.4's digests

In the memory test window 70.36 mW of the 90.04 mW is in the macros. The derivative's workload
runs them at 59.5 percent duty, so the test adds 11 mW to its 79.29 mW where the block's added
37 mW.

R39 The block from the same clone
=================================

After R38, ``make signoff`` of the block ran in the same clone of 247e19a. All 44 steps passed in
93 minutes. The block's whole sign-off run gave SIGNOFF PASS with 30 checks and met release 1.4's
record (setup +24.0 ps, hold +7.3 ps, 51.825 mW), the memory test window gave 88.41 mW and 0.62
percent as in R31, and the metal revision's own run gave SIGNOFF PASS as well. The block's
synthesized netlist and final DEF kept release 1.4's digests. The bench's extra STATUS read moves
the memory test window from 10,721 ns to 10,726 ns, and the power at the workload from 51.831 to
51.825 mW, within the record's 2 percent.

Release 1.4 findings
====================

IR drop during the memory test. R31 gave 0.62 percent at 88.41 mW over the test window and R32
0.62 percent at 51.83 mW at the workload. R31's report folder was no longer there, so the memory
test's power and IR checks were run again on the byte-identical release 1.4 layout
(``signoff/bunburia_ftl_mbist.toml --only power,ir``), with 88.41 mW as before and the window 5 ns
later because the bench now reads STATUS once after power-up. The window did reach the IR check,
whose log gives a total of 88.4 mW against 51.8 mW for the workload. The figures are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Workload (R32)
     - Memory test window
   * - Macros
     - 29.46 mW (56.8%)
     - 70.33 mW (79.6%)
   * - Standard cells
     - 22.37 mW
     - 18.08 mW
   * - Worst drop, VDD
     - 3.894 mV, 0.618%
     - 3.934 mV, 0.624%
   * - Place of the worst VDD drop
     - clkbuf_leaf_78_core_clk (45.14, 40.77)
     - the same buffer
   * - Worst drop, VSS
     - 2.27 mV, 0.360%
     - 2.54 mV, 0.402%, at a reference macro's clock gate (3.35, 209.52)
   * - VDD drop at the history and reference macros' own nodes
     - 0.9 mV and 0.5 mV
     - 1.9 mV and 2.1 mV

The worst VDD drop lies at a core_clk leaf buffer at the top of the 8 um channel between cell 1's
history macros for antennas 0 and 1, at the west end of its row. The buffer draws 26.3 uW in both
runs and reaches the grid through a single via stack 2.3 um away, so 2.8 mV of its 3.9 mV is
along that stretch of rail and does not change. The strap beside it drops 1.11 mV at the workload
and 1.15 mV in the test. The macros' extra 41 mW enters at their own pins, where the drop doubles
but stays near 2 mV, so the worst point is set by a single clock cell at a rail end rather than
by the total power, and both runs round to 0.62 percent.

Mutant 27. The reasoning that no START can meet a beat at the head is replaced by a formal proof
(``make start-idle``, ``tb/start_idle.sby``) on the front input and the core registers at two and
at eight lanes, with the configuration crossing proved separately to space writes at least four
core cycles apart. The proof also repeats on a copy with the mutant applied. It showed that the
earlier reasoning was incomplete: a beat accepted in the cycle in which ENABLE falls reaches the
head one cycle later, and the term is redundant only because the crossing spaces the writes of
CONTROL and MBIST_CONTROL. Its assumptions are listed in Bunburia-FTL Design Review. The mutant
stays listed as one that no input can reach.

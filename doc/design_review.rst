==========================
Bunburia-FTL Design Review
==========================

Each fault below was shown on a concrete case against an earlier version of the plan, and the table
gives its severity, the fix now in Bunburia-FTL Plan and Bunburia-FTL Interface, and the run that
covers it. Rows DR-1 to DR-8 come from the review of the architecture, rows R2-1 to R2-5 from a
second review of the plan, and rows LC-1 to LC-5 from the review of the lane count and closure
changes. Every case held and was fixed. The named runs are those of the
testbench, the parameter runs are started by ``scripts/run_lanes.sh``, and the four-state reset run
is ``tb/xprop_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Cell 0 runs on bank 1 and the ring is reset alone. Its bank select returns to 0, so a write to
       bank 1 right after release is acknowledged and corrupts the bank in use. After a core reset
       alone, nothing restores the core's banks and gains.
     - High
     - The core copy decides the bank in use. After a core reset the ring replays all configuration,
       with pilot_tready at 0 until it commits. After a ring reset no core-side access is acknowledged
       until one snapshot has reloaded the ring copy and the bank state.
     - reset_core, reset_ring
   * - DR-2
     - A core reset after beat 200 leaves pilot_tready at 1 for a cycle, so beat 201 is accepted in
       reset and beat 202 is later taken as a first beat, giving two wrong loop updates.
     - High
     - pilot_tready falls on the edge where the synchronized reset starts. pilot_tuser[3] frames
       symbols, and beats are discarded until the next first beat. A symbol in which no pair counted
       changes no word.
     - reset_core
   * - DR-3
     - With symbol lengths 410, 78, 78 and 410, words 39 to 204 still hold the first symbol's data, so
       331 pairs of the fourth correlate across three symbols. After reset, random macro contents
       count and carry X into the integrators.
     - High
     - prev_count holds the previous well-formed symbol's length and is cleared by a core reset and
       by a malformed symbol. A pair counts only below it and with its valid bit set. The half-filled
       last word is always written.
     - lengths, reset_core, four-state reset run
   * - DR-4
     - New words appear 37 cycles after a last beat, but the next symbol's first pair reaches the
       rotator 12 cycles after acceptance, so back to back it uses words from two symbols back and
       the result depends on the gap.
     - High
     - Symbol n always uses the words left by symbol n-1, and its first beat is held until they are
       ready in time. The throughput figure counts from a symbol's first accepted beat.
     - gaps
   * - DR-5
     - Pilot symbols 4, 10 and 4 OFDM symbols apart at 1620 Hz need 0.231 and 0.578 turn, but the
       prediction used the loop words alone. The integrator settles at 1.25 times the true Doppler.
     - High
     - Each slot has a distance, gains and a first-of-burst flag. Start phase and slope scale with the
       distance, and a first-of-burst symbol is stored but not evaluated.
     - bursts
   * - DR-6
     - At ceil(8/LANES) cycles per beat, a 273-RB symbol takes 820 cycles at 5, 6 and 7 lanes against
       656, 547 and 469 in proportion.
     - Medium
     - The products of consecutive beats form one stream taken LANES per cycle, and pilot_tready is
       paced by the free product slots.
     - Parameter runs at LANES 2 to 8
   * - DR-7
     - One micro-rotation takes about 359 ps of logic at LVT SS, so two per cycle need 869 ps against
       678 ps, and the loop latency reached 42 to 44 cycles.
     - High
     - One micro-rotation per cycle, one angle unit per cell taking three vectors back to back in 20
       cycles, the phase generated ahead of the data, and a three-cycle estimator, for 38 cycles.
     - loop_latency_cycles in every run, and the first placed timing run
   * - DR-8
     - At about 33 ps per LVT gate at SS, a stage of 20 levels takes about 807 ps, and a 16x16 gain
       multiply in one stage about 776 ps.
     - Medium
     - The stage rule is about 15 LVT levels, and the latency table was derived again on it.
     - First placed timing run
   * - R2-1
     - The phase ramp pivots at the first pair, so a sampling offset biases the frequency word.
     - High
     - A per-slot CARRIER_OFFSET, with start = F*D + slope*C0.
     - offsets, model self-test
   * - R2-2
     - The timing error is wrong when the symbol length changes.
     - Medium
     - A per-slot SPLIT register, and the timing loop holds when one half has no counted pair.
     - offsets, lengths
   * - R2-3
     - A reference write can be acknowledged although its bank has just been selected.
     - High
     - The selection is unconfirmed until a snapshot taken after the core applied it has returned,
       and BANK_SELECT is refused while the reference FIFO holds words.
     - ring
   * - R2-4
     - An asynchronous reset assertion reaches running neighbours through the synchronous ports.
     - High
     - Both edges of each reset are synchronized. pilot_tready and ring_out_valid fall from their port
       flops, which take the last synchronizer stage, one edge before the logic behind them enters
       reset, and the minimum reset length includes the synchronizer.
     - reset_core, reset_ring, reset_min
   * - R2-5
     - A second reset during configuration recovery loses the configuration or hangs the input.
     - Medium
     - Complete flags on both copies, defaults and CONFIG_LOST, and pilot_tready held until ENABLE is
       written.
     - recovery, overlap
   * - LC-1
     - Below eight lanes a beat is accepted while older beats wait in the skid buffer, the operand
       buffer and the estimator, and the shared path adds a buffer register, a lane operand register
       and ceil(8/LANES) issue cycles. A lone beat then takes 41 to 43 cycles and the last beat of a
       sustained symbol 47 to 51 cycles at three and two lanes, over the 40-cycle limit.
     - High
     - pilot_tready is paced by a forecast of the product stream and holds a last beat until the
       stream will be empty, the estimate bypasses the operand buffer when nothing waits, and at two
       lanes the antenna sum is built over the slices and finished in one cycle. The latency is 40
       cycles at two lanes and at most 40 at every count.
     - lane runs (lanes case), runs/ lane counts
   * - LC-2
     - The shared product path adds about 5,000 cells at two lanes, so the design at two lanes is
       near 90,000 placed cells, not the planned 80,000.
     - Medium
     - Measured at every count: two lanes give 86,558 placed cells, the nearest to 80,000, and the
       plan states the measured size and its cause.
     - runs/ lane counts
   * - LC-3
     - A mutant that ties scan_mode to 1 in a crossing reset synchronizer bypasses it and survives,
       because the bench holds scan_mode at 0 and checks no release timing.
     - Medium
     - The bench checks the exact edges at which the ports and the logic enter and leave each
       reset, as Bunburia-FTL Interface section 5.1 gives them. Seven bypass variants were built,
       and each one fails a reset run.
     - reset_core, reset_ring, reset_min (reset_timing)
   * - LC-4
     - The latency goal named a figure, bench_max_loop_latency_cycles, that no run printed.
     - Medium
     - The goal names bench_loop_latency_cycles, which every run prints, and every run fails a
       latency over 40 cycles. The throughput goal is symbol cycles times the lanes, with lanes
       printed by every run.
     - every run (loop_latency, lane_pace)
   * - LC-5
     - The flow has no stage after detailed routing, so a violation left by the router can only be
       mended by a new run from an earlier stage.
     - Medium
     - An ECO stage reads the routed database, repairs setup, hold, slew, capacitance and fanout,
       routes the changed nets again and reports the violations before and after. A clean database
       passes through unchanged.
     - make flow-ci, runs/ ECO stage

Every named run passes on the frozen two-lane RTL, in the bench of the whole sign-off run R12 and
in the gate simulations of its final netlist. The lane runs at 2 to 8 lanes give 38 to 40 cycles of
loop latency and 3,270 to 3,280 lane cycles per 273-RB symbol (R10). The eight-lane design's first
placed timing run (R01) missed by 58 ps, on the rotator's first multiply stage and on paths from the
estimator into the lanes, not in the angle unit. After the loop engine was reduced and the slow adder
cells were barred, placement met by 14 ps (R03), and the routed two-lane design meets 1474.56 MHz at
SS by 15.0 ps (R12).

The overlap run keeps beats offered at the pins during register accesses, after power-up and
through a recovery from both resets, and checks that none is accepted before ENABLE is written.
The history store's hazard hold (DR-4) never engages in any run, because the start hold keeps a new
symbol behind the previous evaluation, so the rule is checked only through its results in the
lengths and gaps runs.

The following weaknesses remain and are listed so that they are not mistaken for covered cases.

* The loop latency has no margin. It is exactly 40 cycles at two and three lanes, and for a
  sustained symbol at five to seven lanes.
* The pacing rule of the product stream is held twice, in pilot_input (the forecast behind
  pilot_tready) and in product_stream (the issue of items). Both copies agreed in every cycle of
  every lane run, but only a check outside the committed bench compared them, and the bench does
  not.
* The 40-cycle bound assumes that the skid buffer is empty when a last beat arrives. After a
  malformed symbol or a history hold it need not be, and no run drives a last beat there.
* At five lanes two lanes take their operands through a three- or four-way select, which no other
  count has. The five-lane build was placed (R10) but not routed.
* Two conflict rules of Bunburia-FTL Interface whose order is free, a register write and a bank
  selection racing a waiting first beat, have no check, because the model gives only one outcome.
* The sign-off command's netlist-against-RTL comparison settled 1,004 compare points of the lanes'
  multipliers by random simulation (R12); the project's equivalence check proves them.
* The ECO stage's recovery from a pin without an access point never ran from the stage, because
  the router did not stop on one in any run (runs/, ECO stage).

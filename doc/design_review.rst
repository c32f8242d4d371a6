==========================
Bunburia-FTL Design Review
==========================

Each fault below was shown on a concrete case against an earlier version of the plan, and the table
gives its severity, the fix now in Bunburia-FTL Plan and Bunburia-FTL Interface, and the run that
covers it. Rows DR-1 to DR-8 come from the review of the architecture, rows R2-1 to R2-5 from a
second review of the plan, rows LC-1 to LC-5 from the review of the lane count and closure changes,
rows V-1 to V-7 from closing the verification gaps of release 1.0 for release 1.1, rows PW-1 and
PR-1 to PR-3 from the power plan of release 1.2, rows ER-1 to ER-5 from the plan of release 1.3 for
metal-only changes, rows MB-1 to MB-5 from the plan of the memory test of release 1.4, and rows
DV-1 to DV-4 from the plan of the eight-lane derivative bunburia_ftl8. Every case held and was
fixed. The faults that a reading of the hand-off of release 1.5 found are rows HO-1 to HO-5, and
row HO-6 is a fault of the first layouts of release 1.6, each fixed in release 1.6. The weaknesses
found while the derivative was prepared for release 1.5 and while release 1.6 was made are listed in
a last table (RW-1 to RW-12), where each row says whether it is closed. The named runs are those of the testbench,
the parameter runs are started by ``scripts/run_lanes.sh``, and the four-state reset run is
``tb/xprop_tb.sv``.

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
   * - V-1
     - Mutant 32 of the whole run R12 inverts bit 8 of entry 5 of a rotation FIFO at the register's
       output. The register's hold path reads that output, so while the entry holds, the bit flips
       every cycle. The FIFO is full on every symbol at two lanes, and pairs leave it every 4 cycles
       (6 for the first), so each phase left entry 5 after an even number of cycles and the mutant
       never showed.
     - Low
     - The fifo case stretches single pair spacings to 5 to 8 cycles with gaps inside the symbols,
       while the FIFO stays full. A copy of phase_generator.sv with the mutant fails it.
     - corners,fifo run, make fifo-mutant
   * - V-2
     - A first beat that arrives inside a symbol was accepted at once and then waited about 16
       cycles at the head for its start phase. A one-beat symbol that cuts another short, or a
       two-beat one from five lanes on, then gave its fe_update 55 to 56 cycles after its last beat,
       at every lane count.
     - High
     - A first beat seen waiting inside a symbol is held on the pins until its symbol starts, as at
       a boundary. Below five lanes pilot_tready stays low while the pins are idle, and after a first
       beat taken inside a symbol the next beat is seen before it is accepted. From five lanes on a
       first beat can still be taken unseen. Its symbol counts no pair, so the loop engine evaluates
       it without the angle units and filters. The layout took the change as a functional ECO (V-7).
     - lengths,queued run, lane runs (queued case)
   * - V-3
     - The issue rule of the product stream is held twice, in pilot_input behind pilot_tready and in
       product_stream. A change to one copy alone showed only through the latency and pace checks, and
       only at some lane counts.
     - Medium
     - The assertion pacing_copies compares the stream's item count with pilot_input's forecast
       five cycles earlier, in every cycle of every run below eight lanes, and stream_items ties the
       count to the operand buffer. A pilot_input with its own rule stops the workload run.
     - every run, make pacing-fails
   * - V-4
     - A configuration write (C4) and a bank selection (C11) racing a waiting first beat had no
       check, because the model gives one outcome.
     - Medium
     - The order case runs the model for both outcomes of each race, and the bench accepts an
       evaluation that matches any outcome still possible and refuses any other. 24 races of each
       rule took both outcomes. A case that allows only a symbol with part of a write is refused.
     - overlap,order run, make order-fails
   * - V-5
     - The history store's hazard hold (DR-4) never engaged in any run, so its rule was untested.
     - Low
     - The hold is 1 in the cycle in which a symbol's last words are written, 6 cycles after its last
       beat is taken. The next first beat waits for evaluation_done and then for the 14 steps of the
       start phase, so it is taken at least 18 cycles after the last beat (57 in the runs), and no
       input reaches the hold. It stays as a guard. The assertion history_hold_idle checks this in
       every run, and a proof covers every input sequence at two and eight lanes. Without the 14
       steps the proof finds a trace in 10 cycles.
     - every run, make history-hold, make history-hold-fails
   * - V-6
     - After V-2, a first beat is never taken at the head before its symbol starts at two lanes, so
       the '!started' term of head_mode is dead there. The mutant that ties it to 0 survives the
       two-lane bench.
     - Low
     - No change: the term serves from five lanes on, where the lane run at eight lanes hangs on
       the mutant.
     - make head-mode-mutant
   * - V-7
     - The fix of V-2 changes the symbol start, which loads 776 registers. A patch of the release 1.0
       layout whose endpoints were judged by random patterns changed three registers and seven gate
       enables, and the equivalence check refused it, because the start's change needs 32 bits of
       slot parameters to match.
     - High
     - Every endpoint is judged by an exact miter of its two cones, and old nets are reused only
       where proved equal. The patch copies 1,687 cells into the release database, and two timing
       rounds close it at +14.2 ps. The outline, the pins and their order stay those of release 1.0.
     - make equiv, [frozen] in the sign-off run, runs/ functional ECO
   * - PW-1
     - Every macro is clocked in every cycle, and the kit's model charges 2.69 pJ a cycle whether
       ce_in is high or not. A history macro is accessed in 21.4 percent of the workload's cycles,
       an active reference bank in 2.9 percent and an idle bank never, so about 40 mW of the
       workload's 94.4 mW is spent on cycles with no access.
     - Medium
     - Each macro is clocked through a clock gate of its own, enabled by that cycle's access. The
       workload's power falls to 52.1 mW, and each macro's row in the power table lies within
       0.5 percent of its access rate times 3.97 mW plus its leakage.
     - R19 and R21 power, make macro-power
   * - PR-1
     - A gate in front of the SRAM clock, with the clock-tree stage of release 1.1, puts leaf, gate
       and the macro's own buffer between the tree and the macro, about 20 to 25 ps later at FF,
       against +9.7 ps of hold at the history macro inputs.
     - High
     - The gate drives the macro pin alone, upsized to ICGx5 and placed beside the pin, and its clock
       input hangs on the tree net that clocks the macro closest to its registers. The macro clocks
       arrive within 6.3 ps of their registers at SS, and hold into the macros is met at FF by at
       least 15.4 ps in the flow.
     - make sram-clocks, hold at FF in the sign-off run
   * - PR-2
     - The reference gate's enable taken from the take of the beat includes the history hold, ORed
       from both macro rows, so the gate's enable setup of 41 to 54 ps at SS meets the block's
       longest macro-input path.
     - Medium
     - The reference gate's enable is the read window, which leaves the hold out, and ce_in stays
       exact. read_in_window checks that every read lies in the window, and the history-hold proof
       shows the two equal in every reachable cycle. The enable keeps at least 112 ps of setup at SS.
     - make sram-clocks, make window-fails, make history-hold
   * - PR-3
     - The 65 mW ceiling passes a gate stuck open, which adds 3 mW for a history macro and about 8 mW
       for both idle reference banks.
     - Medium
     - Each macro's power is compared with its expected figure and refused beyond 10 percent. A build
       whose first history gate is held open gives 55.19 mW, under the ceiling, and that macro at
       6.11 mW against 2.98 mW expected (+105 percent), which the comparison refuses.
     - make macro-power, make macro-power-fails
   * - ER-1
     - The release value 0x1300 puts bit 8 on its TIEHI and bit 0 on its TIELO, and the other tie of
       each pair drives nothing. Synthesis removes the unread ties and passes the kept constants
       through the wrapper into the ring node's read mux. Equivalence and the netlist simulation
       still read 0x1300 and pass, and no metal change can move a bit.
     - High
     - Synthesis keeps all 32 ties and the 16 revision nets, and the layout holds the 16 nets as
       they are, since repair also folded three of them into their readers. A check of the
       synthesized and the final netlist requires each pair complete, each ID bit driven from a
       tie of its own pair into its read register, and both ties of a pair side by side. It refuses
       a netlist with the ties folded into constants, which equivalence passes.
     - make revision-ties, revision-ties-final and their -fails targets; the metal-only runs R27 and R28
   * - ER-2
     - The plan placed the spares before global placement and kept them out of resizing and repair
       by dont_touch. A dont_touch flop present at clock tree synthesis stops the tree builder.
     - Medium
     - The spares are created after global placement and placed fixed, and no spare cell is marked
       dont_touch. Only the clusters' tie nets are held, because repair gave each tied input a
       movable tie of its own. The clock tree stage counts the spare flops among each tree's sinks
       and stops on any.
     - The clock tree stage's log and clock report of R26: 0 spare flops among 12,828 core_clk and
       851 ring_clk sinks
   * - ER-3
     - A home-made comparison of the GDS below the first metal left out the threshold implants, the
       gate cut and two other base layers, so a later Vt swap would change two implant masks and
       pass. It counted no metal masks, and the router moves neighbouring wires and clock trunks.
     - Medium
     - No own comparison. The metal-only change has its own sign-off configuration, whose [frozen]
       table starts from the release 1.3 layout, keeps its base layers, pins and outline, and holds
       every via and metal layer that the change may not touch. The changed nets are routed with
       every other net held as special wiring, and the run record lists the masks that changed.
     - The metal-only runs R27 and R28 (SIGNOFF PASS with frozen, equivalence and timing)
   * - ER-4
     - A plain spare flop added after the scan stage could never join a chain, so a fix that used
       one would leave the block short of full scan, and the chain checks walk only the chain file.
     - Medium
     - The spare flop is the kit's scan flop, with D, SI, SE and CLK tied low. The layout check
       fails on a flop that is in no chain, unless it is a synchronizer or a spare, and allows a
       chain one spliced spare more than the others.
     - make check-final, make check-layout-unchained-fails
   * - ER-5
     - make passes the revision as a package parameter. A package parameter cannot be set from
       outside, and the sign-off checks build the bench, the netlist simulation and the RTL
       comparison from the source list alone, so a metal revision passes the project's own
       equivalence check and fails sign-off's.
     - Low
     - The value is one constant in rtl/release_pkg.sv, which the source list names. A metal
       revision changes it, and the bench's expected value, by a patch in eco/ that make applies to
       a copy of the sources.
     - The metal-only runs R27 and R28, whose configuration builds from the patched copy
   * - MB-1
     - The test registers are clocked only during a test, and every register but the synchronizers
       has a synchronous reset. A collar whose select starts at "test" after a random start or after
       shift therefore keeps it through the core reset, and blocks or rewrites its macro.
     - High
     - The test clock gate is also enabled while the synchronized core reset is asserted, so every
       register of the controller and the collars resets to idle (Bunburia-FTL Plan, section 9.5).
     - Gate simulation from random starts, and in every run the check after the first reset that
       MBIST_STATUS and MBIST_FAIL read 0 (mbist_idle)
   * - MB-2
     - START judged on the ring's snapshot view can be applied while the core is already enabled, or
       inside a symbol paused by ENABLE = 0, and the test then rewrites the active bank and the
       history words.
     - High
     - The ring accepts START only with ENABLE at 0 in its own copy and the channel idle, and the
       core applies it only with its own ENABLE at 0 and its datapath idle. Otherwise the core
       refuses it and sets MBIST_STATUS.REFUSED.
     - mbist (START in the ring cycle after ENABLE = 1), mbist_refused (START in a paused symbol)
   * - MB-3
     - Both reference banks cannot be reloaded before an enable, because the active bank refuses
       writes and a swap needs a first beat.
     - Medium
     - The reload is done in order: the idle bank, BANK_SELECT, ENABLE, and the other bank once
       STATUS shows the swap (Bunburia-FTL Interface, section 4.6).
     - mbist_refused and mbist_reset, each a test, the reload and symbols equal to the model, with
       REF_REFUSED at 0
   * - MB-4
     - A test inside the workload run adds about 4.7 mW to the averaged power, past 52.5 mW.
     - Medium
     - No test runs in the workload run, so its power figure is that of the function alone. Power
       and IR drop during a test are measured over a window of the test in a run of its own.
     - The power figure and make macro-power of the release run, and the test-window power and IR
       of make mbist-power (R31, R34)
   * - MB-5
     - A fault-free memory passes March C- in any address order and with any background, so mutants
       of the order, the background or one compare bit survive a fault-free bench.
     - Medium
     - MBIST_STATUS gives the test's cycle count, which every case that completes a test checks
       exactly. Two runs plant a fault in history bits that the function never reads, a coupling
       fault that only a descending element finds and a bridge that only the checkerboard finds,
       and check MBIST_FAIL in full. Fault runs outside the bench cover every macro and fault kind.
     - mbist and mbist_refused (CYCLES), mbist_coupling, mbist_bridge, the mutants check of the
       release run, make mbist-faults
   * - DV-1
     - The bench read the lane count from the text of the block's top, whose default stays 2 under a
       derivative top. A derivative that lost its LANES = 8 builds two lanes, takes 1,637 cycles a
       symbol, and passes the throughput limit as 1637 x 2. The lane runs set their own LANES and
       never test the derivative's top.
     - High
     - The derivative's testbench top instantiates bunburia_ftl8 and names its source and its lane
       count, 8. The bench fails when the top's text gives another count, when STATUS.EXTRA_LANES
       read on the ring disagrees (which also covers a netlist), or when the cases were written for
       another count. The derivative's limits hold the lanes figure at exactly 8.
     - Whole bench of the derivative (R36, R37), make lanes-fails (three refusals)
   * - DV-2
     - ID 0x42461400 is expected by the bench, the model and the first ring read of every case, so
       a derivative ID in the release constant would change the block's netlist.
     - Medium
     - The ID stays shared. STATUS.EXTRA_LANES = LANES - 2 tells the builds apart and reads 0 in the
       block, where STATUS[11:8] always read 0. The model, the case generators and the bench take
       its expected value from the lane count, and the derivative's cases are generated into
       tests/cases8.
     - Whole bench of both designs, make model-test (both case folders current), make
       block-unchanged
   * - DV-3
     - A fix for an eight-lane path in shared logic, such as the cut-symbol path of the symbol
       control, changes the two-lane netlist unseen, because the frozen pins and outline and the
       recorded figures do not show it.
     - Medium
     - The two-lane block rebuilt from the sources must give release 1.4's synthesized netlist and
       final DEF byte for byte. No eight-lane path needed a fix, so no shared logic changed.
     - make block-unchanged and block-unchanged-fails, in make signoff and make signoff-ftl8
   * - DV-4
     - The derivative's cell limit of 220,000 admits far more cells than a whole sign-off run can
       hold in memory on this machine (about 113,000 at four jobs).
     - Low
     - The synthesized count is recorded against about 105,000 at the first synthesis: 96,168
       cells, and 95,472 counted by the sign-off run.
     - R36 (size figures and peak memory)

The hand-off of release 1.5 was then read as a chip team reads it before integration: the README,
these documents, both modes' constraints, the abstract references, the sign-off configurations, the
run records and the flow scripts. Nothing was run for that reading. Its faults are given in the
table below with the release 1.6 fix and the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HO-1
     - Both abstracts obstruct M7 from x = 0 to 1.056 um over the full height, because the
       floorplan started the reserved pattern at the core's west edge. The chip's buses cannot
       cross at the five reserved tracks 0.144 + 0.192n um (n = 0 to 4), while the east margin's
       tracks are open.
     - Medium
     - The floorplan obstructs every third M7 track over the whole die, in the phase of the core's
       first track, and the abstract writer takes the tracks from the grid and leaves every one
       open. The margin obstructions moved the placement, so both designs are respun and read ID
       0x42461600, and each metal revision was made again on the new base.
     - check-final and check-layout-margin-fails (both designs), views and views-fails (release
       1.5's abstracts refused), abstract-compare against release/1.6, gds-compare (R47, R48)
   * - HO-2
     - The port budget check placed the neighbours' clock at the block's mean register arrival at
       each corner, so it assumed that the chip's branch tracks the block's tree exactly between
       SS and FF. No hand-off document gave the insertion delays.
     - Medium
     - Each view session writes the least, mean and greatest insertion delay to the registers and
       SRAM clock pins of its corner. The budget check also times every port at FF with the
       neighbours' clock early and late by 10 percent of the block's FF mean insertion delay, and
       lists any port that this takes below zero with the budget the chip must then hold.
     - model-budgets, model-budgets-allowance-fails, insertion-delays and their fails targets,
       for both designs (R47, R48)
   * - HO-3
     - Both modes held scan_en and scan_mode constant, so only the layout's own bound limited the
       scan_en tree of about 16,000 loads, and no figure gave the clock stop around a change.
     - Medium
     - The shift mode times scan_en to every scan enable and clock gate test enable against both
       shift clocks, with the scan pins' budget. scan_mode stays held at 1, with its reason in the
       SDC. make scan-enable reports both trees at SS and FF and the clock stop they need.
     - The slack check of the whole sign-off runs in the shift mode, scan-enable and
       scan-enable-fails, for both designs (R47, R48)
   * - HO-4
     - The derivative's notes gave 15 M9 straps of each supply where its abstract has 14, and the
       block's placed fe_update between the cells' pin groups where its pin lies in cell 1's span.
     - Low
     - The pin, track and strap tables are written from the abstracts by
       ``scripts/abstract_tables.py`` and included in the integration notes.
     - abstract-tables and abstract-tables-fails (CI, make signoff)
   * - HO-5
     - The README gave DRC as 0 violations, while the sign-off command checked 66 of 330 windows of
       the block and 74 of 368 of the derivative, and the antenna check was not applicable in every
       release verdict.
     - Medium
     - Every DRC figure names the windows checked and says that the rest of the die was not. The
       antenna row says that no antenna check ran, because the kit has no antenna rules.
     - README, Bunburia-FTL Integration Notes section 2 and 12.1, the run table (R47, R48)
   * - HO-6
     - The floorplan's scan swap joined the test enable of every clock gate that was not on scan_en
       to scan_en, the twelve SRAM macro gates among them, whose test enable the RTL ties low. In
       the first release 1.6 layouts of both designs every macro therefore took a clock edge in
       each shift cycle, with its enable, address and data driven by shifting flops.
     - High
     - Only the gates that synthesis infers are joined to scan_en. A gate that the RTL places
       through its clock gate cell keeps the test enable that the RTL gives it. The layout check
       requires every SRAM macro to be clocked by a gate whose test enable is driven by a tie-low
       cell, and both designs are laid out again.
     - check-final and check-layout-sram-gate-fails, for both designs (CI, make signoff); the
       check fails on all twelve gates of the first layouts of both designs (R53)

The weaknesses of releases 1.5 to 1.7 are given in the table below, each with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Weakness
     - Severity
     - Reason it stands
     - Shown by
   * - RW-1
     - The derivative's macro power check is refused on a damaged copy of its own sign-off table,
       with one history macro's internal power raised by half, not on a table from a build with a
       gate held open as the block's is.
     - Low
     - No derivative was built with a gate held open. An open gate would add about two thirds of
       the macro's internal power, more than the damaged copy does.
     - make ftl8-macro-power-fails (R43)
   * - RW-2
     - The pacing check has no eight-lane form. The pacing_copies assertion is built only below
       eight lanes, so the derivative's pacing rests on product_stream's hold and on the pace and
       latency that the bench measures.
     - Low
     - At eight lanes the pilot input has no second copy of the forecast to compare.
       ``make ftl8-pacing-fails`` stops with this reason instead of running the block.
     - make ftl8-pacing-fails
   * - RW-3
     - The order case's races now reach a ring cycle past each edge, but the margin is thin. With
       every racing write moved two ring cycles, one or two races remain on the thin side of each
       rule (C4 earlier and C11 later, at both lane counts), and at four cycles one outcome is lost.
     - Low
     - The waits are fixed in ring cycles, while each edge moves with the core's schedule. A wider
       sweep doubles the run again for little gain.
     - make order-margin, ftl8-order-margin and their fails targets (R43, R44, CI)
   * - RW-4
     - The derivative's metal revision, like the block's, swaps one revision bit between its ties.
       No spare cell was used, and the spares reach every site within 19.8 um against the
       specified 20 um, so a fix at the farthest site has 0.2 um in hand.
     - Low
     - The stage is proved on the derivative's own tie pair and layout. A spare-cell fix needs a
       functional change, which release 1.5 does not have.
     - make ftl8-spares, R43c
   * - RW-5
     - The derivative's frozen layout is that of its RTL freeze, which is the released layout byte
       for byte, so the frozen check holds trivially in release 1.5 and bites only on a later
       release.
     - Low
     - Closed in release 1.6. The respun derivative differs from its freeze in every layer, and
       its frozen check passes with the freeze's pins, pin order and outline (R48). A respun
       floorplan that placed the pins by its own rules differed from the freeze in 1,106 pin
       shapes, which the abstract comparison found, so the pins now come from the freeze abstract.
     - make ftl8-frozen-start, R48, R51a, R56a
   * - RW-6
     - The tracking allowance of the port budgets is 10 percent of the block's FF mean register
       insertion delay (15.7 ps on core_clk in the block). A chip tree that tracks the block's
       worse than that between SS and FF is not covered, and the chip budgets that the check lists
       beyond it are worked out from the slack, not timed again.
     - Low
     - The allowance is the one the hand-off states. No port of either design goes below zero
       under it, the least hold margin being +5.9 ps (the derivative's scan_in[12], early placement).
     - make model-budgets and model-budgets-allowance-fails, both designs (R47, R48)
   * - RW-7
     - scan_mode is held at 1 in the shift mode and 0 in func, so its tree is timed in no sign-off
       mode. Its arrivals and the clock stop around a change rest on the project's own report.
     - Low
     - scan_mode changes only while both clocks are stopped, and the report gives the stop that it
       needs (0.17 ns after the last edge and 0.41 ns before the next in the block).
     - make scan-enable, ftl8-scan-enable
   * - RW-8
     - In the shift mode the raw resets reach the flops around their synchronizers, which the
       crossing check takes as an 'other' crossing on its reason and does not verify.
     - Low
     - scan_mode bypasses the synchronizers by design, and the tester holds both resets high for
       the whole shift. The shift constraints bound the resets by one shift period.
     - The crossings check of R47 and R48 (4,067 unlisted crossings before the entry), and of the
       release runs
   * - RW-9
     - The sign-off DRC deck checks a sample of windows, 66 of 330 of the block and 74 of 368 of
       the derivative, and the rest of the die is not checked. No antenna check runs, because the
       kit has no antenna rules.
     - Medium
     - These are the sign-off command's own limits on this kit. The router reports no violation
       over the whole die, which is the router's own rule check and not the kit's deck.
     - The drc and antenna items of every whole run (R47, R48, R50, R51, R55, R56)
   * - RW-10
     - In the derivative's first release 1.6 layout one reference macro, g_reference[0] bank 0, was
       clocked 15.1 ps after its registers at SS, against the 12 ps bar of ``make sram-clocks``. The
       clock tree stage gave an early macro a buffer of its own but had no remedy for a late one.
     - Medium
     - Closed. Each SRAM gate's tap is aimed 3 ps ahead of the registers, with a late miss
       weighted three times, and a macro that the best tap still clocks more than 4 ps late takes
       the gate's SLVT twin. In the release 1.7 layouts every macro is within 9.4 ps of its
       registers in the block (the worst 9.4 ps early) and 6.9 ps in the derivative (the worst
       6.9 ps early). Without the twin, the derivative's reference macro g_reference[0] bank 1 was
       12.1 ps late on the release 1.7 netlist (R57).
     - make sram-clocks and ftl8-sram-clocks, steps of the release build (R62, R63); R57 to R60
   * - RW-11
     - After a core reset the first snapshot, which shows the core's reset selection (bank 0
       active), armed the confirmation before the replay had applied the ring copy's BANK_SELECT.
       Reference writes at ring_clk edges 8 to 12 after the release were judged against bank 0
       active, so a write to the bank that the replay made active was acknowledged and written.
     - Medium
     - Fixed in release 1.7. The ring node arms the confirmation only once it is READY, when the
       reload, the replay or the defaults have reached the core, so every reference write is
       refused with no error bit until a snapshot requested after that confirms the selection.
     - reset_reference in the block's and the derivative's bench; reset-reference-fails and
       ftl8-reset-reference-fails show the case failing on a ring node that arms the
       confirmation before READY (CI, make signoff, make signoff-ftl8)
   * - RW-12
     - The reset_reference case releases core_rst_n on falling core_clk edges only, 0.585 to
       4.93 ns after a ring_clk rise, so one core_clk cycle of phase just after the rise is not
       reached. It writes cell 0, words 0 to 7 of slot 0, with BANK_SELECT = 3, after core resets
       alone. Ring resets, resets of both domains, cell 1 and other selections are not driven
       into the window, and REF_REFUSED is read once after each run of writes, so it is not tied
       to one write. The bench judges acknowledgements by rule, not cycle by cycle, and the edge
       at which writes to the idle bank are first accepted (71 in every run) is not held to a
       bound.
     - Low
     - Open. The ring node's rule is the same for every reset that leaves the node waiting for a
       snapshot, which the case reaches after a core reset only.
     - reset_reference

Every named run passes on the two-lane RTL of release 1.4, in the bench of the whole sign-off run
R32 and in the gate simulations of its final netlist, and on the eight-lane derivative's RTL,
synthesized and final netlists in R36, with the cases of tests/cases8. The lane runs at 2 to 8 lanes give 38 to 40
cycles of loop latency, with beats queued or not, and 3,270 to 3,280 lane cycles per 273-RB symbol
(lanes step of R28 and of the CI run of the release 1.4 sources). The eight-lane design's first
placed timing run (R01) missed by 58 ps, on the rotator's first multiply stage and on paths from the
estimator into the lanes, not in the angle unit. After the loop engine was reduced and the slow adder
cells were barred, placement met by 14 ps (R03), and the routed two-lane design meets 1474.56 MHz at
SS by 15.0 ps (R12), by 19.8 ps after the functional ECO of release 1.1 (R16), and by 20.1 ps with
the gated SRAM clocks of release 1.2 (R21), by 23.6 ps with the spare cells and the wider
clock tree skew limit of release 1.3 (R26), and by 24.0 ps with the memory test of release 1.4
(R32).

The overlap run keeps beats offered at the pins during register accesses, after power-up and
through a recovery from both resets, and checks that none is accepted before ENABLE is written.
The history store's hazard hold (DR-4) never engages, because the start hold keeps a new symbol
at least 18 cycles behind the previous last beat (V-5).

The following weaknesses remain and are listed so that they are not mistaken for covered cases.

* The loop latency has no margin. It is exactly 40 cycles at two and three lanes, and for a
  sustained symbol at five to seven lanes, with beats queued or not (queued case).
* The mutant of V-6 survives the mutant checks of R16, R21 and R26, as their one survivor (19 of 20 control
  mutants caught), because the term it changes is dead at two lanes. At eight lanes the
  derivative's mutants check catches it, in the lengths,queued run (20 of 20 control mutants).
* Releases 1.2 and 1.3 are laid out afresh, so no placement of an earlier release is kept. The functional ECO
  of release 1.1 (resized 5,602 cells, wiring 7.9 percent longer) is kept as ``LAYOUT_START=eco``
  but was not run on the release 1.2 RTL. A patch at the changed nets rather than whole register
  cones was not built.
* The power saved by the SRAM clock gates is the clock energy of the kit's SRAM model. A compiled
  SRAM that gates its own clock would not show most of that saving.
* The SRAM clock gates' test enable is tied low, so a macro is clocked in shift and capture only
  when the shifted state happens to enable it. The macros are still in no scan chain. Release 1.4
  adds a memory test of all twelve macros, but it is functional and runs over the register ring,
  and it finds no data retention fault.
* The metal-only stage was run on one change, a revision bit moved between its ties. No fix that
  uses spare cells was made, so mapping logic onto a cluster, tying a spare flop's clock to a leaf
  and splicing it into a chain were not exercised. No tool computes the mapping, and the change
  list is written by hand.
* The spare clusters' tie nets and the 16 revision nets are held against repair in the layout. The
  spare cells themselves carry no dont_touch.
* ``make spares-fails`` removes the last cluster, one of those added for reach. Removing a grid
  cluster in the open core leaves every site within 20 um, so the reach has margin there but the
  refusal rests on that one cluster.
* The SRAM gate's tap is chosen on estimated parasitics, and one routed trial put a macro 21 ps
  before its registers where the estimate gave 10. A gate that the best tap leaves more than 4 ps
  early now gets a buffer of its own, and ``make sram-clocks`` holds the routed result to 12 ps.
* The phase generator's FIFO (512 registers) and the pilot port register (256) are still clocked in
  every cycle. The FIFO's enable is late, and the port register's would come from the pins.
* pacing_copies compares the two copies' item counts, not their limits. A limit changed in one copy
  alone shows only through product_stream's hold and the latency and pace checks.
* Mutant 27 of the sign-off mutants check survives (R30), and mutant 28 of the derivative's run is
  the same term: the skid buffer term of the core's idle test for START stuck at 1. A formal proof
  (``make start-idle``) shows on the front input and the core registers, at two and at eight lanes,
  that the core never decides START while the skid buffer holds a beat, and repeats the proof on a
  copy with the mutant applied. A beat accepted in the cycle in which ENABLE falls does reach the
  head one cycle later, so the term is redundant only because configuration writes reach the core
  at least four cycles apart, which a second proof shows for the configuration crossing with both
  clocks free. The proof assumes a core reset of at least two cycles (the specification asks for
  59), a pilot source that keeps an offered beat unchanged until it is taken, and a ring side that
  sends only while the crossing is not busy, which is read from the ring node but not proved.
  Resets during a transfer and the scan bypass are not modelled, and lane counts other than 2 and
  8 are not proved. ``make start-idle-fails`` shows three damaged inputs refused. The term stays,
  as the interlock of the specification asks.
* The memory test cases time the end of a test and of the ring's test mark by estimates of the
  model (a transfer back within 16 ring cycles, a test running at least 679 ring cycles). A bench
  read during a test sees BUSY only, so the cleared fields and the counting CYCLES are never read
  while a test runs. ``reference_hold_idle`` holds that no reference word waits for a test; no run
  comes near it.
* In the macro fault models a transition fault acts only after its cell's first write, and the
  model's March simulator starts from zeros; they agree for a test from power-up, which is what
  ``make mbist-faults`` runs. Coupling within one word and bridges between bits of equal parity are
  not detected by the two backgrounds, and ``scripts/mbist_faults.py`` refuses such a fault.
* The controller and collar regions hold only placement. They are removed after legalization, so
  the clock tree and repair stages may move the cells a little, and the final positions are
  measured, not held.
* The order case has a two-lane and an eight-lane form. At five lanes every race took one outcome,
  so the case is not part of the lane runs. Each form sweeps four waits, 12 to 15 ring cycles at
  two lanes and 9 to 12 at eight, and both outcomes of each rule occur with every write moved one
  or two ring cycles either way (RW-3). A symbol that takes part of a write is refused only on a
  damaged expected file (``order-fails``, ``order8-fails``), since no RTL was built that applies a
  write in part.
* The fifo case was tuned for two lanes. At eight lanes it still catches the block's FIFO mutant
  (``make ftl8-fifo8-mutant``). The window and memory-test reset refusals and the macro access
  count run on the derivative's bench too (``make ftl8-window-fails``, ``ftl8-mbist-reset-fails``,
  ``ftl8-macro-power``), and the four-state reset run has a copy for it (``make xprop-ftl8``). The
  pacing check has no eight-lane form (RW-2).
* The assertions name instances and generate blocks by their hierarchical paths, so a rename stops
  the build rather than the check.
* At five lanes two lanes take their operands through a three- or four-way select, which no other
  count has. The five-lane build was placed (R10) but not routed. The evaluation bypass of V-2,
  which exists only from five lanes on, is timed in the derivative's layout at eight lanes (R36,
  +181.9 ps at SS from the bypass register), and in no layout at five to seven lanes.
* The derivative's bench reads its lane count from the text of its top, as the block's does. A
  netlist is covered by STATUS.EXTRA_LANES on the ring, which the bench checks on every STATUS
  read, and by the pace it measures.
* The sign-off command's netlist-against-RTL comparison settled 1,004 compare points of the lanes'
  multipliers by random simulation (R12); the project's equivalence check proves them.
* The recovery of the ECO stages from a pin without an access point never ran, because the router
  did not stop on one in any run. The functional ECO's paths for a register that holds its value
  through a new enable, or moves to another clock, never ran on a real change.

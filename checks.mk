# ----------------------------------------------------------------
# checks.mk : equivalence, scan shift and four-state checks
# ----------------------------------------------------------------

VERIFY         := $(BUILD)/verify
VERIFY_THREADS ?= 4
FINAL_NETLIST  := $(PNR)/6_final.v
SCAN_CHAINS    := $(PNR)/scan_chains.txt
KIT_NLDM        = $(PLATFORM_DIR)/lib/NLDM

include tools/verify.mk

# The libraries of synthesis, LVT before SLVT, and the two macros
VERIFY_LIBERTY = $(foreach vt,LVT SLVT,\
	$(KIT_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(KIT_NLDM)/fakeram_256x64.lib $(KIT_NLDM)/fakeram7_256x32.lib

MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: equiv equiv-synth scan-sim scan-sim-fails xprop xprop-fails

# ================================================================
# Equivalence
# ================================================================

# prove NAME NETLIST: the netlist against the RTL in $(VERIFY)/NAME.
# The run folder is resolved past the build link, and only exit 0 passes.
define prove
	@test -r $(2) || { echo "$(1): cannot read $(2)"; exit 1; }
	@test -d $(SYNTH)/stages || { echo "$(1): cannot read $(SYNTH)/stages"; exit 1; }
	@rm -rf $(VERIFY)/$(1)
	@mkdir -p $(VERIFY)/$(1)/in
	$(WRITE_REFERENCE) $(VERIFY)/$(1)/in/reference.findings -o $(VERIFY)/$(1)/in/reference.v \
		$(RTL_FILES) > $(VERIFY)/$(1)/reference.log 2>&1 || { tail -20 $(VERIFY)/$(1)/reference.log; exit 1; }
	@grep -v -E '^(wire|module|memory|file|box) ' $(VERIFY)/$(1)/in/reference.findings || true
	python3 scripts/drop_outputs.py $(2) $(VERIFY)/$(1)/in/netlist.v --top $(TOP) --port scan_out
	@cp -r $(SYNTH)/stages $(VERIFY)/$(1)/in/stages
	@libs=$$(printf "'%s', " $(VERIFY_LIBERTY)); \
		sed -e "s#@LIBERTY@#$${libs%, }#" -e 's#@TOP@#$(TOP)#' -e 's#@THREADS@#$(VERIFY_THREADS)#' -e 's#@BUDGET@#$(EQUIV_BUDGET)#' \
		$(EQUIV_JOB) > $(VERIFY)/$(1)/job.yaml
	@cd $$(realpath $(VERIFY)/$(1)) && start=$$(date +%s); \
		$(PROVE) job.yaml > run.log 2>&1; status=$$?; \
		echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee time.txt; \
		grep -h 'Verdict' run.log | sed 's/^.*Verdict/Verdict/'; \
		if [ $$status -ne 0 ]; then tail -20 run.log; echo "$(1): FAIL"; exit 1; fi
	@echo "$(1): PASS"
endef

equiv: finish
	$(call prove,equiv,$(FINAL_NETLIST))

equiv-synth: synth
	$(call prove,equiv-synth,$(NETLIST))

# ================================================================
# Scan shift
# ================================================================

# shift NAME NETLIST: every chain of the chain file through the netlist,
# as one shell command so that a damaged run can be expected to fail.
# Unused spare flops stay out of the chains.
shift = rm -rf $(VERIFY)/$(1) && mkdir -p $(VERIFY)/$(1) && \
	python3 scripts/scan_sim.py prepare --netlist $(2) --chains $(SCAN_CHAINS) --out $(VERIFY)/$(1) \
		--liberty $(VERIFY_LIBERTY) --model $(MACRO_MODELS) --spares '^spare_[0-9]+_' --top $(TOP) && \
	( cd $(VERIFY)/$(1) && $(RUN_GATE_SIM) -f files.f --top scan_tb > simulation.log 2>&1 \
		|| { tail -20 simulation.log; echo "$(1): the simulation failed"; false; } ) && \
	python3 scripts/scan_sim.py check --chains $(SCAN_CHAINS) --out $(VERIFY)/$(1) \
		--log $(VERIFY)/$(1)/simulation.log

scan-sim: finish
	@$(call shift,scan-sim,$(FINAL_NETLIST))

# Swapping the SI pins of flops 200 and 500 of chain 3 cuts 300 flops
# out of that chain, which the test must see.
scan-sim-fails: finish
	@mkdir -p $(VERIFY)
	python3 scripts/scan_sim.py swap --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--chain 3 --first 200 --second 500 --output $(VERIFY)/scan-damaged.v
	@if ( $(call shift,scan-damaged,$(VERIFY)/scan-damaged.v) ) > $(VERIFY)/scan-damaged.log 2>&1; then \
		cat $(VERIFY)/scan-damaged.log; echo "scan-sim accepted a netlist with swapped SI pins"; exit 1; \
	elif grep -q '^chain  3 .* FAIL' $(VERIFY)/scan-damaged.log; then \
		grep FAIL $(VERIFY)/scan-damaged.log; echo "scan-sim refused the damaged netlist, as it must"; \
	else \
		tail -20 $(VERIFY)/scan-damaged.log; echo "scan-sim failed, but not on chain 3"; exit 1; \
	fi

# ================================================================
# Four-state reset run
# ================================================================

# xrun NAME FILE_LIST: the reset run of tb/xprop_tb.sv, which passes only
# on exit 0 with the bench's own pass line.
xrun = mkdir -p $(VERIFY)/$(1) && \
	{ $(RUN_RTL_SIM) -f $(2) tb/xprop_tb.sv --top xprop_tb > $(VERIFY)/$(1)/simulation.log 2>&1; \
	status=$$?; grep -E '^(summary|BENCH)' $(VERIFY)/$(1)/simulation.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(VERIFY)/$(1)/simulation.log; }

xprop:
	@$(call xrun,xprop,tb/bench.f) || { grep -m 5 -i error $(VERIFY)/xprop/simulation.log; echo "xprop: FAIL"; exit 1; }
	@echo "xprop: PASS"

# A copy of loop_outputs.sv whose reset leaves eq_valid alone must fail.
xprop-fails:
	@mkdir -p $(VERIFY)/xprop-damaged
	sed '/if (!reset_n) begin/,/end else begin/{/eq_valid *<= *1.b0;/d}' rtl/loop_outputs.sv \
		> $(VERIFY)/xprop-damaged/loop_outputs.sv
	@! cmp -s rtl/loop_outputs.sv $(VERIFY)/xprop-damaged/loop_outputs.sv \
		|| { echo "xprop-fails: the eq_valid reset was not found"; exit 1; }
	sed 's#^rtl/loop_outputs.sv$$#$(VERIFY)/xprop-damaged/loop_outputs.sv#' tb/bench.f \
		> $(VERIFY)/xprop-damaged/bench.f
	@if $(call xrun,xprop-damaged,$(VERIFY)/xprop-damaged/bench.f); then \
		echo "xprop accepted an unreset eq_valid"; exit 1; \
	elif grep -q 'unknown control output' $(VERIFY)/xprop-damaged/simulation.log; then \
		grep -m 3 'unknown control output' $(VERIFY)/xprop-damaged/simulation.log; \
		echo "xprop refused the unreset eq_valid, as it must"; \
	else \
		tail -20 $(VERIFY)/xprop-damaged/simulation.log; echo "xprop failed, but not on an unknown output"; exit 1; \
	fi

# ================================================================
# Assertions and the phase FIFO case
# ================================================================

.PHONY: pacing-fails fifo fifo-mutant history-hold history-hold-fails head-mode-mutant window-fails

# Testbench top and file list of the design under test
BENCH_TOP := $(TOP)_tb
ifeq ($(TOP),bunburia_ftl8)
bench_files = $(call lanes_list,$(DERIVED_TOP),$(DERIVED_BENCH))
else
bench_files = cat tb/bench.f
endif

# bench NAME FILE_LIST PLUSARGS: the main testbench built from the file
# list in $(VERIFY)/NAME and run once, with its log in run.log.
bench = rm -rf $(VERIFY)/$(1)/obj && mkdir -p $(VERIFY)/$(1) && \
	verilator --binary --timing -Wno-fatal -j $(VERIFY_THREADS) --top-module $(BENCH_TOP) \
		-Mdir $(VERIFY)/$(1)/obj -f $(2) > $(VERIFY)/$(1)/build.log 2>&1 && \
	{ $(VERIFY)/$(1)/obj/V$(BENCH_TOP) $(3) > $(VERIFY)/$(1)/run.log 2>&1; status=$$?; \
	grep -E '^(summary|BENCH)' $(VERIFY)/$(1)/run.log; \
	[ $$status -eq 0 ] && ! grep -q '%Error' $(VERIFY)/$(1)/run.log && grep -q '^BENCH PASS' $(VERIFY)/$(1)/run.log; }

# A copy of pilot_input.sv whose forecast counts one item less for a beat
# that joins an empty stream must stop the workload run on pacing_copies.
pacing-fails:
ifeq ($(TOP),bunburia_ftl8)
	@echo "pacing-fails: pacing_copies is built only below eight lanes, the derivative has no such assertion"; exit 1
endif
	@mkdir -p $(VERIFY)/pacing-damaged
	sed "s/return count + COUNT_BITS'(8 - LANES);/return count + COUNT_BITS'(7 - LANES);/" rtl/pilot_input.sv \
		> $(VERIFY)/pacing-damaged/pilot_input.sv
	@! cmp -s rtl/pilot_input.sv $(VERIFY)/pacing-damaged/pilot_input.sv \
		|| { echo "pacing-fails: the forecast rule was not found"; exit 1; }
	@$(bench_files) | sed 's#^rtl/pilot_input.sv$$#$(VERIFY)/pacing-damaged/pilot_input.sv#' > $(VERIFY)/pacing-damaged/bench.f
	@if $(call bench,pacing-damaged,$(VERIFY)/pacing-damaged/bench.f,+test=workload); then \
		echo "pacing-fails: the run accepted a pilot_input with its own forecast rule"; exit 1; \
	elif grep -q 'Assertion failed.*pacing_copies' $(VERIFY)/pacing-damaged/run.log; then \
		grep -m 1 'pacing_copies' $(VERIFY)/pacing-damaged/run.log; \
		echo "pacing-fails: pacing_copies stopped the run, as it must"; \
	else \
		tail -20 $(VERIFY)/pacing-damaged/build.log $(VERIFY)/pacing-damaged/run.log; \
		echo "pacing-fails: the run failed, but not on pacing_copies"; exit 1; \
	fi

# The phase FIFO case, written by tb/fifo_cases.py
fifo:
	@mkdir -p $(VERIFY)/fifo && $(bench_files) > $(VERIFY)/fifo/bench.f
	@$(call bench,fifo,$(VERIFY)/fifo/bench.f,+test=fifo) || { echo "fifo: FAIL"; exit 1; }
	@echo "fifo: PASS"

# A copy of phase_generator.sv in which bit 168 of fifo_entry reads
# inverted at the register's output, its own hold path included, as the
# mutant has it, must fail the fifo case on an evaluation.
fifo-mutant:
	@mkdir -p $(VERIFY)/fifo-mutant
	sed -e 's/^\( *\)logic \[DEPTH-1:0\]\[31:0\] fifo_entry;/&\n\1logic [DEPTH-1:0][31:0] fifo_register;\n\1assign fifo_entry = fifo_register ^ (256'"'"'d1 << 168);/' \
		-e 's/fifo_entry\[i\] <=/fifo_register[i] <=/' \
		-e '/fifo_register\[i\] <= fifo_shifted\[i\];/{n;s/end$$/end else begin\n                fifo_register[i] <= fifo_entry[i];\n            end/}' \
		rtl/phase_generator.sv > $(VERIFY)/fifo-mutant/phase_generator.sv
	@test $$(grep -c 'fifo_register' $(VERIFY)/fifo-mutant/phase_generator.sv) -eq 5 \
		|| { echo "fifo-mutant: the FIFO register was not found"; exit 1; }
	@$(bench_files) | sed 's#^rtl/phase_generator.sv$$#$(VERIFY)/fifo-mutant/phase_generator.sv#' > $(VERIFY)/fifo-mutant/bench.f
	@if $(call bench,fifo-mutant,$(VERIFY)/fifo-mutant/bench.f,+test=fifo); then \
		echo "fifo-mutant: the fifo case passed with bit 168 of fifo_entry inverted"; exit 1; \
	elif grep -q '^BENCH FAIL evaluation' $(VERIFY)/fifo-mutant/run.log; then \
		grep -m 2 '%Error: evaluation' $(VERIFY)/fifo-mutant/run.log | cut -c1-160; \
		echo "fifo-mutant: the fifo case caught the mutant, as it must"; \
	else \
		tail -20 $(VERIFY)/fifo-mutant/build.log $(VERIFY)/fifo-mutant/run.log; \
		echo "fifo-mutant: the run failed, but not on an evaluation"; exit 1; \
	fi

# The history hold against every input sequence, at 2 and 8 lanes. Only
# exit 0 with a PASS for both tasks passes.
history-hold:
	@rm -rf $(VERIFY)/history-hold_lanes2 $(VERIFY)/history-hold_lanes8 && mkdir -p $(VERIFY)
	@cd tb && sby -f --prefix $(abspath $(VERIFY))/history-hold history_hold.sby > $(abspath $(VERIFY))/history-hold.log 2>&1 \
		|| { tail -20 $(abspath $(VERIFY))/history-hold.log; echo "history-hold: FAIL"; exit 1; }
	@test $$(grep -c 'DONE (PASS' $(VERIFY)/history-hold.log) -eq 2 || { echo "history-hold: not proved"; exit 1; }
	@echo "history-hold: PASS"

# A copy of phase_generator.sv whose phase_ready skips the 14 start steps
# must give a trace in which the hold stops a beat.
history-hold-fails:
	@rm -rf $(VERIFY)/history-hold-damaged && mkdir -p $(VERIFY)/history-hold-damaged
	sed 's/^\( *assign phase_ready = \)computed && /\1/' rtl/phase_generator.sv \
		> $(VERIFY)/history-hold-damaged/phase_generator.sv
	@! cmp -s rtl/phase_generator.sv $(VERIFY)/history-hold-damaged/phase_generator.sv \
		|| { echo "history-hold-fails: phase_ready was not found"; exit 1; }
	sed -e 's#^\.\./rtl/phase_generator.sv$$#phase_generator.sv#' -e 's#^\.\./#$(CURDIR)/#' \
		-e 's#^history_hold_proof.sv$$#$(CURDIR)/tb/history_hold_proof.sv#' -e '/^lanes8/d' \
		tb/history_hold.sby > $(VERIFY)/history-hold-damaged/history_hold.sby
	@cd $(VERIFY)/history-hold-damaged && if sby -f history_hold.sby lanes2 > run.log 2>&1; then \
		echo "history-hold-fails: the proof passed with phase_ready ahead of the start steps"; exit 1; \
	elif grep -q 'Assert failed in history_hold_proof: history_hold_idle' run.log; then \
		grep -m 1 'failed assertion' run.log; \
		echo "history-hold-fails: the hold stops a beat in the trace, as it must"; \
	else \
		tail -20 run.log; echo "history-hold-fails: the proof failed, but not on history_hold_idle"; exit 1; \
	fi

# The '!started' term of head_mode stuck at 0 acts only where a first
# beat can be accepted before its symbol starts, which is from five lanes
# on. The lane run at eight lanes must fail on such a copy.
head-mode-mutant:
	@mkdir -p $(VERIFY)/head-mode-mutant
	sed 's/^\( *assign head_mode = head_valid && head_first && \)!started;/\11'"'"'b0;/' rtl/symbol_control.sv \
		> $(VERIFY)/head-mode-mutant/symbol_control.sv
	@! cmp -s rtl/symbol_control.sv $(VERIFY)/head-mode-mutant/symbol_control.sv \
		|| { echo "head-mode-mutant: the head_mode term was not found"; exit 1; }
	sed 's#^rtl/symbol_control.sv$$#$(VERIFY)/head-mode-mutant/symbol_control.sv#' tb/bench.f \
		> $(VERIFY)/head-mode-mutant/bench.f
	@if CASES=queued FILE_LIST=$(VERIFY)/head-mode-mutant/bench.f WORK_DIR=$(VERIFY)/head-mode-mutant/lanes \
			scripts/run_lanes.sh 8 > $(VERIFY)/head-mode-mutant/run.log 2>&1; then \
		cat $(VERIFY)/head-mode-mutant/run.log; echo "head-mode-mutant: the lane run passed with head_mode stuck"; exit 1; \
	elif grep -q '^lane runs failed: *8' $(VERIFY)/head-mode-mutant/run.log; then \
		grep -m 2 -E 'BENCH FAIL|watchdog' $(VERIFY)/head-mode-mutant/lanes/L8/*.log | cut -c1-160; \
		echo "head-mode-mutant: the lane run at eight lanes caught the mutant, as it must"; \
	else \
		tail -20 $(VERIFY)/head-mode-mutant/run.log; echo "head-mode-mutant: the lane run did not finish"; exit 1; \
	fi

# A copy of symbol_control.sv whose reference window leaves out the read
# of word 0 must stop the workload run on read_in_window, the block's or
# the derivative's (make ftl8-window-fails).
window-fails:
	@mkdir -p $(VERIFY)/window-damaged
	sed 's/^\( *assign reference_window *= \){2{read_first || read_window_next}};/\1{2{read_window_next}};/' \
		rtl/symbol_control.sv > $(VERIFY)/window-damaged/symbol_control.sv
	@! cmp -s rtl/symbol_control.sv $(VERIFY)/window-damaged/symbol_control.sv \
		|| { echo "window-fails: the reference window was not found"; exit 1; }
	@$(bench_files) | sed 's#^rtl/symbol_control.sv$$#$(VERIFY)/window-damaged/symbol_control.sv#' > $(VERIFY)/window-damaged/bench.f
	@if $(call bench,window-damaged,$(VERIFY)/window-damaged/bench.f,+test=workload); then \
		echo "window-fails: the run accepted reads outside the reference window"; exit 1; \
	elif grep -q 'read_in_window' $(VERIFY)/window-damaged/run.log; then \
		grep -m 1 'read_in_window' $(VERIFY)/window-damaged/run.log; \
		echo "window-fails: read_in_window stopped the run, as it must"; \
	else \
		tail -20 $(VERIFY)/window-damaged/build.log $(VERIFY)/window-damaged/run.log; \
		echo "window-fails: the run failed, but not on read_in_window"; exit 1; \
	fi

# ================================================================
# Reference writes after a core reset
# ================================================================

.PHONY: reset-reference-fails

# A copy of ring_node.sv that arms the selection confirmation before the
# node is READY must fail the reset_reference case on a write
# acknowledged into the active bank, on the block or on the derivative
# (make ftl8-reset-reference-fails).
RESET_REFERENCE_DAMAGED := $(VERIFY)/reset-reference-damaged

reset-reference-fails:
	@rm -rf $(RESET_REFERENCE_DAMAGED) && mkdir -p $(RESET_REFERENCE_DAMAGED)
	sed '/^ *selection_armed <= selection_unconfirmed & ~confirming & ~config_busy$$/{N;s/\n *& (state == READY);$$/;/}' \
		rtl/ring_node.sv > $(RESET_REFERENCE_DAMAGED)/ring_node.sv
	@test "$$(diff rtl/ring_node.sv $(RESET_REFERENCE_DAMAGED)/ring_node.sv | grep -c '^[<>]')" -eq 3 \
		&& grep -q '^ *selection_armed <= selection_unconfirmed & ~confirming & ~config_busy;$$' $(RESET_REFERENCE_DAMAGED)/ring_node.sv \
		|| { echo "reset-reference-fails: the READY term of the selection confirmation was not found"; exit 1; }
	@$(bench_files) | sed 's#^rtl/ring_node.sv$$#$(RESET_REFERENCE_DAMAGED)/ring_node.sv#' > $(RESET_REFERENCE_DAMAGED)/bench.f
	@grep -q '^$(RESET_REFERENCE_DAMAGED)/ring_node.sv$$' $(RESET_REFERENCE_DAMAGED)/bench.f \
		|| { echo "reset-reference-fails: rtl/ring_node.sv is not in the bench's file list"; exit 1; }
	@if $(call bench,reset-reference-damaged,$(RESET_REFERENCE_DAMAGED)/bench.f,+test=reset_reference); then \
		echo "reset-reference-fails: the case passed with the selection confirmed before the node is READY"; exit 1; \
	elif grep -q '^BENCH FAIL reference_run: core reset 1, writes to active bank 1 of cell 0 (word 0) acknowledged at ring edges [0-9, ]* after core_rst_n rose$$' \
			$(RESET_REFERENCE_DAMAGED)/run.log; then \
		grep -m 3 -e '^%Error: reference_run' -e '^%Error: evaluation' $(RESET_REFERENCE_DAMAGED)/run.log | cut -c1-200; \
		echo "reset-reference-fails: the case refused the early confirmation, as it must"; \
	else \
		tail -20 $(RESET_REFERENCE_DAMAGED)/build.log $(RESET_REFERENCE_DAMAGED)/run.log; \
		echo "reset-reference-fails: the run failed, but not on a write into the active bank"; exit 1; \
	fi

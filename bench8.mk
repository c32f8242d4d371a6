# ----------------------------------------------------------------
# bench8.mk : testbench top of the eight-lane derivative
# ----------------------------------------------------------------

DERIVED_BENCH := tb/derivative/bunburia_ftl8_tb.sv
LANES_FAILS   := $(BUILD)/lanes-fails

.PHONY: derived-bench lanes-fails

# The committed testbench top must be the one derived from the block's.
derived-bench:
	python3 scripts/derive_top.py --bench --check $(DERIVED_BENCH)

# ================================================================
# Override removed
# ================================================================

# lanes_list TOP BENCH: the derivative's file list, with its top and its
# testbench top replaced
lanes_list = python3 -c 'import json, sys; \
	design = json.load(open("design_ftl8.json")); \
	swap = {"$(DERIVED_TOP)": sys.argv[1], "$(DERIVED_BENCH)": sys.argv[2]}; \
	files = design["files"] + ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"] + design["bench"]["files"]; \
	print("\n".join(["--timescale 1ns/1ps"] + [swap.get(name, name) for name in files]))' $(1) $(2)

# lanes_run NAME [PLUSARGS]: builds the list in $(LANES_FAILS)/NAME and runs
# the ring case, which passes only on exit 0 with the bench's own pass line.
lanes_run = rm -rf $(LANES_FAILS)/$(1)/obj && \
	verilator --binary --timing -Wno-fatal -j $(VERIFY_THREADS) --top-module bunburia_ftl8_tb \
		-Mdir $(LANES_FAILS)/$(1)/obj -f $(LANES_FAILS)/$(1)/files.f > $(LANES_FAILS)/$(1)/build.log 2>&1 && \
	{ $(LANES_FAILS)/$(1)/obj/Vbunburia_ftl8_tb +test=ring $(2) > $(LANES_FAILS)/$(1)/run.log 2>&1; status=$$?; \
	grep -E '^(lanes|BENCH)' $(LANES_FAILS)/$(1)/run.log; \
	[ $$status -eq 0 ] && ! grep -q '%Error' $(LANES_FAILS)/$(1)/run.log && grep -q '^BENCH PASS' $(LANES_FAILS)/$(1)/run.log; }

# A derivative top that lost LANES = 8 must be refused twice: by its
# text, which the testbench reads for the lane count, and on the ring,
# where a netlist built from it reads STATUS.EXTRA_LANES 0 while the
# committed text still says 8. The block's cases, played on the
# committed derivative, must be refused on their STATUS polls.
lanes-fails:
	@rm -rf $(LANES_FAILS) && mkdir -p $(LANES_FAILS)/text $(LANES_FAILS)/ring $(LANES_FAILS)/cases
	python3 scripts/derive_top.py --lanes 2 $(LANES_FAILS)/bunburia_ftl8.sv
	@! cmp -s $(DERIVED_TOP) $(LANES_FAILS)/bunburia_ftl8.sv \
		|| { echo "lanes-fails: the top derived at two lanes is the committed one"; exit 1; }
	python3 scripts/derive_top.py --bench --top-source $(LANES_FAILS)/bunburia_ftl8.sv \
		$(LANES_FAILS)/text/bunburia_ftl8_tb.sv
	@$(call lanes_list,$(LANES_FAILS)/bunburia_ftl8.sv,$(LANES_FAILS)/text/bunburia_ftl8_tb.sv) \
		> $(LANES_FAILS)/text/files.f
	@$(call lanes_list,$(LANES_FAILS)/bunburia_ftl8.sv,$(DERIVED_BENCH)) > $(LANES_FAILS)/ring/files.f
	@$(call lanes_list,$(DERIVED_TOP),$(DERIVED_BENCH)) > $(LANES_FAILS)/cases/files.f
	@if $(call lanes_run,text); then \
		echo "lanes-fails: the bench accepted a top whose text sets two lanes"; exit 1; \
	elif grep -q '^BENCH FAIL lanes: .*/bunburia_ftl8.sv sets LANES = 2, the top under test must have 8 lanes$$' \
			$(LANES_FAILS)/text/run.log; then \
		echo "lanes-fails: the bench refused the two-lane text, as it must"; \
	else \
		tail -20 $(LANES_FAILS)/text/build.log $(LANES_FAILS)/text/run.log; \
		echo "lanes-fails: the run failed, but not on the lane count"; exit 1; \
	fi
	@if $(call lanes_run,ring); then \
		echo "lanes-fails: the bench accepted a two-lane build under the eight-lane text"; exit 1; \
	elif grep -q '^BENCH FAIL lanes: STATUS [0-9a-f]* gives EXTRA_LANES 0 (2 lanes), the top under test has 8 lanes$$' \
			$(LANES_FAILS)/ring/run.log; then \
		echo "lanes-fails: the bench refused the two-lane build on STATUS, as it must"; \
	else \
		tail -20 $(LANES_FAILS)/ring/build.log $(LANES_FAILS)/ring/run.log; \
		echo "lanes-fails: the run failed, but not on STATUS.EXTRA_LANES"; exit 1; \
	fi
	@if $(call lanes_run,cases,+cases=tests/cases); then \
		echo "lanes-fails: the bench accepted the two-lane cases on the derivative"; exit 1; \
	elif grep -q '^BENCH FAIL lanes: case ring expects STATUS.EXTRA_LANES 0 (2 lanes), the cases are for 8 lanes$$' \
			$(LANES_FAILS)/cases/run.log; then \
		echo "lanes-fails: the bench refused the two-lane cases, as it must"; \
	else \
		tail -20 $(LANES_FAILS)/cases/build.log $(LANES_FAILS)/cases/run.log; \
		echo "lanes-fails: the run failed, but not on the cases' lane field"; exit 1; \
	fi

# ================================================================
# Races at eight lanes
# ================================================================

# The eight-lane order case has its own waits. Its first race, allowed
# only the symbols that took part of a write, must be refused as well.
ORDER8_FAILS := $(BUILD)/order8-fails

.PHONY: order8-fails
order8-fails:
	@rm -rf $(ORDER8_FAILS) && mkdir -p $(ORDER8_FAILS)
	python3 tb/bench_cases.py --lanes 8 --damaged $(ORDER8_FAILS)
	@$(call lanes_list,$(DERIVED_TOP),$(DERIVED_BENCH)) > $(ORDER8_FAILS)/files.f
	verilator --binary --timing -Wno-fatal -j $(VERIFY_THREADS) --top-module bunburia_ftl8_tb -Mdir $(ORDER8_FAILS)/obj \
		-f $(ORDER8_FAILS)/files.f > $(ORDER8_FAILS)/build.log 2>&1 || { tail -20 $(ORDER8_FAILS)/build.log; exit 1; }
	@if $(ORDER8_FAILS)/obj/Vbunburia_ftl8_tb +test=order +cases=$(ORDER8_FAILS) > $(ORDER8_FAILS)/run.log 2>&1 \
			&& grep -q '^BENCH PASS' $(ORDER8_FAILS)/run.log; then \
		echo "order8-fails: the bench accepted a symbol that took part of a write"; exit 1; \
	elif grep -q '^BENCH FAIL order: race 1 (C4), .* is no allowed outcome' $(ORDER8_FAILS)/run.log; then \
		grep -m 1 '^BENCH FAIL' $(ORDER8_FAILS)/run.log | cut -c1-160; \
		echo "order8-fails: the bench refused the damaged race, as it must"; \
	else \
		tail -20 $(ORDER8_FAILS)/run.log; echo "order8-fails: the bench failed, but not on the damaged race"; exit 1; \
	fi

# ================================================================
# Phase FIFO at eight lanes
# ================================================================

# The block's FIFO mutant (bit 168 of fifo_entry read inverted) on the
# derivative's top and cases: the fifo case must catch it at eight lanes.
FIFO8_MUTANT := $(BUILD)/fifo8-mutant

.PHONY: fifo8-mutant
fifo8-mutant:
	@rm -rf $(FIFO8_MUTANT) && mkdir -p $(FIFO8_MUTANT)
	sed -e 's/^\( *\)logic \[DEPTH-1:0\]\[31:0\] fifo_entry;/&\n\1logic [DEPTH-1:0][31:0] fifo_register;\n\1assign fifo_entry = fifo_register ^ (256'"'"'d1 << 168);/' \
		-e 's/fifo_entry\[i\] <=/fifo_register[i] <=/' \
		-e '/fifo_register\[i\] <= fifo_shifted\[i\];/{n;s/end$$/end else begin\n                fifo_register[i] <= fifo_entry[i];\n            end/}' \
		rtl/phase_generator.sv > $(FIFO8_MUTANT)/phase_generator.sv
	@test $$(grep -c 'fifo_register' $(FIFO8_MUTANT)/phase_generator.sv) -eq 5 \
		|| { echo "fifo8-mutant: the FIFO register was not found"; exit 1; }
	@$(call lanes_list,$(DERIVED_TOP),$(DERIVED_BENCH)) \
		| sed 's#^rtl/phase_generator.sv$$#$(FIFO8_MUTANT)/phase_generator.sv#' > $(FIFO8_MUTANT)/files.f
	verilator --binary --timing -Wno-fatal -j $(VERIFY_THREADS) --top-module bunburia_ftl8_tb -Mdir $(FIFO8_MUTANT)/obj \
		-f $(FIFO8_MUTANT)/files.f > $(FIFO8_MUTANT)/build.log 2>&1 || { tail -20 $(FIFO8_MUTANT)/build.log; exit 1; }
	@if $(FIFO8_MUTANT)/obj/Vbunburia_ftl8_tb +test=fifo > $(FIFO8_MUTANT)/run.log 2>&1 \
			&& grep -q '^BENCH PASS' $(FIFO8_MUTANT)/run.log; then \
		echo "fifo8-mutant: the fifo case passed at eight lanes with bit 168 of fifo_entry inverted"; exit 1; \
	elif grep -q '^BENCH FAIL evaluation' $(FIFO8_MUTANT)/run.log; then \
		grep -m 2 '%Error: evaluation' $(FIFO8_MUTANT)/run.log | cut -c1-160; \
		echo "fifo8-mutant: the fifo case caught the mutant at eight lanes, as it must"; \
	else \
		tail -20 $(FIFO8_MUTANT)/run.log; echo "fifo8-mutant: the run failed, but not on an evaluation"; exit 1; \
	fi

# ================================================================
# Margin of the races
# ================================================================

# The order case with every racing write moved one ring cycle earlier
# and one later must still show both outcomes of each rule, as the
# committed case does, at the design's own lane count. Moved four cycles
# later, only one outcome is left, and the bench must refuse the sweep.
ORDER_MARGIN       := $(BUILD)/order-margin
ORDER_MARGIN_FAILS := $(BUILD)/order-margin-fails
ORDER_LANES        := $(if $(filter bunburia_ftl8,$(TOP)),8,2)
ORDER_CASES        := $(if $(filter bunburia_ftl8,$(TOP)),tests/cases8,tests/cases)

# order_build DIR: the design's testbench in DIR/obj
order_build = $(bench_files) > $(1)/files.f && \
	verilator --binary --timing -Wno-fatal -j $(VERIFY_THREADS) --top-module $(BENCH_TOP) -Mdir $(1)/obj \
		-f $(1)/files.f > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# order_shift DIR SHIFT: the order case with its writes moved by SHIFT
# ring cycles, played in DIR/shiftSHIFT.log
order_shift = python3 tb/bench_cases.py --lanes $(ORDER_LANES) --shift $(2) --out $(1)/shift$(2) > /dev/null && \
	$(1)/obj/V$(BENCH_TOP) +test=order +cases=$(1)/shift$(2) > $(1)/shift$(2).log 2>&1

.PHONY: order-margin order-margin-fails
order-margin:
	@rm -rf $(ORDER_MARGIN) && mkdir -p $(ORDER_MARGIN)
	@$(call order_build,$(ORDER_MARGIN))
	@$(ORDER_MARGIN)/obj/V$(BENCH_TOP) +test=order +cases=$(ORDER_CASES) > $(ORDER_MARGIN)/shift0.log 2>&1; \
		$(call order_shift,$(ORDER_MARGIN),-1); $(call order_shift,$(ORDER_MARGIN),1); \
	failed=""; for shift in -1 0 1; do \
		log=$(ORDER_MARGIN)/shift$$shift.log; \
		grep '^order: C' $$log | sed "s/^order:/order-margin: $(ORDER_LANES) lanes, shift $$shift,/"; \
		grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log || { grep -m 1 '^BENCH' $$log; failed="$$failed $$shift"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "order-margin: FAIL at shift$$failed"; exit 1; fi
	@echo "order-margin: PASS"

order-margin-fails:
	@rm -rf $(ORDER_MARGIN_FAILS) && mkdir -p $(ORDER_MARGIN_FAILS)
	@$(call order_build,$(ORDER_MARGIN_FAILS))
	@if $(call order_shift,$(ORDER_MARGIN_FAILS),4) && grep -q '^BENCH PASS' $(ORDER_MARGIN_FAILS)/shift4.log; then \
		echo "order-margin-fails: the bench accepted a sweep that lies past the edge of its races"; exit 1; \
	elif grep -q '^BENCH FAIL order: the C[0-9]* sweep never saw one of its outcomes$$' $(ORDER_MARGIN_FAILS)/shift4.log; then \
		grep '^order: C' $(ORDER_MARGIN_FAILS)/shift4.log; grep -m 1 '^BENCH FAIL' $(ORDER_MARGIN_FAILS)/shift4.log; \
		echo "order-margin-fails: the bench refused the one-sided sweep, as it must"; \
	else \
		tail -20 $(ORDER_MARGIN_FAILS)/shift4.log; echo "order-margin-fails: the run failed, but not on the sweep"; exit 1; \
	fi

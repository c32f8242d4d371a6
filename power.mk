# ----------------------------------------------------------------
# power.mk : SRAM macro access counts and power comparison
# ----------------------------------------------------------------

POWER_BUILD   := $(BUILD)/power
MACRO_ACCESS  := $(POWER_BUILD)/macro_access.txt

ifeq ($(TOP),bunburia_ftl8)
MACRO_DESIGN  := design_ftl8.json
else
MACRO_DESIGN  := design.json
endif

# The run gets the first clock's period, as the sign-off bench runs do.
MACRO_PERIOD   = $(shell python3 -c "import json; print(json.load(open('$(MACRO_DESIGN)'))['clocks'][0]['period_ns'])")

# The whole sign-off run's table, and the refused pair: the table of a
# build with one history macro's gate held open (open-gate-table), against
# the current access counts. tests/cases/macro_power_r11.tsv, where every
# macro is clocked in every cycle, serves as well.
MACRO_TABLE        ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
MACRO_BAD_ACCESS   ?= $(MACRO_ACCESS)

# The derivative has no build with a gate held open. Its refused table
# is written by macro-power-fails from the macro rows of its own sign-off
# table, with the internal power of one history macro raised by half.
MACRO_RAISED := u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram.u_macro
ifeq ($(TOP),bunburia_ftl8)
MACRO_DAMAGED      := $(POWER_BUILD)/macro_power_damaged.tsv
MACRO_BAD_TABLE    ?= $(MACRO_DAMAGED)
else
MACRO_DAMAGED      :=
MACRO_BAD_TABLE    ?= tests/cases/macro_power_open_gate.tsv
endif

MACRO_POWER = python3 scripts/macro_power.py compare --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	--settings flow/settings.tcl --design $(MACRO_DESIGN)

.PHONY: macro-access macro-power macro-power-fails power-breakdown

# ================================================================
# Access counts
# ================================================================

# The workload run of the testbench, with a counter bound into each SRAM
# wrapper. The window is the whole run, as in the sign-off power run.
# The derivative's run is that of its own bench and cases.
macro-access:
	@rm -rf $(POWER_BUILD)/access && mkdir -p $(POWER_BUILD)/access
	@{ $(bench_files); echo power/macro_access.sv; } > $(POWER_BUILD)/access/files.f
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) -Mdir $(POWER_BUILD)/access/obj \
		-f $(POWER_BUILD)/access/files.f > $(POWER_BUILD)/access/build.log 2>&1 \
		|| { tail -20 $(POWER_BUILD)/access/build.log; exit 1; }
	$(POWER_BUILD)/access/obj/V$(BENCH_TOP) +test=workload +period_ns=$(MACRO_PERIOD) \
		> $(POWER_BUILD)/access/run.log 2>&1 || { tail -20 $(POWER_BUILD)/access/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_BUILD)/access/run.log || { tail -20 $(POWER_BUILD)/access/run.log; exit 1; }
	@{ echo "# written by make macro-access (power/macro_access.sv), workload run, window 0 ns to the end of the run"; \
		grep '^MACRO_ACCESS ' $(POWER_BUILD)/access/run.log; } > $(MACRO_ACCESS)
	@test $$(grep -c '^MACRO_ACCESS ' $(MACRO_ACCESS)) -eq 12 || { echo "macro-access: not 12 macros counted"; exit 1; }
	@cat $(MACRO_ACCESS)

# ================================================================
# Power comparison
# ================================================================

macro-power: macro-access
	$(MACRO_POWER) --table $(MACRO_TABLE) --access $(MACRO_ACCESS)

# Exit 1 alone is not enough: the refusal must name the deviation.
macro-power-fails: macro-access
	@mkdir -p $(POWER_BUILD)
ifeq ($(TOP),bunburia_ftl8)
	python3 scripts/macro_power.py excerpt --table $(MACRO_TABLE) --settings flow/settings.tcl \
		--source "DAMAGED: the macro rows of $(MACRO_TABLE) with internal_w and total_w of $(MACRO_RAISED) raised by half of its internal_w (make macro-power-fails)" \
		--output $(POWER_BUILD)/macro_power_rows.tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "$(MACRO_RAISED)" { raise = $$3 / 2; $$3 = sprintf("%.17g", $$3 + raise); \
		$$6 = sprintf("%.17g", $$6 + raise) } { print }' $(POWER_BUILD)/macro_power_rows.tsv > $(MACRO_DAMAGED)
	@test $$(diff $(POWER_BUILD)/macro_power_rows.tsv $(MACRO_DAMAGED) | grep -c '^>') -eq 1 \
		|| { echo "macro-power-fails: $(MACRO_RAISED) was not raised in $(MACRO_DAMAGED)"; exit 1; }
endif
	@if $(MACRO_POWER) --table $(MACRO_BAD_TABLE) --access $(MACRO_BAD_ACCESS) > $(POWER_BUILD)/bad.log 2>&1; then \
		cat $(POWER_BUILD)/bad.log; echo "macro-power accepted $(MACRO_BAD_TABLE)"; exit 1; \
	elif grep -q '^FAIL .* off by ' $(POWER_BUILD)/bad.log; then \
		grep '^FAIL' $(POWER_BUILD)/bad.log; echo "macro-power refused $(MACRO_BAD_TABLE), as it must"; \
	else \
		cat $(POWER_BUILD)/bad.log; echo "macro-power failed, but not on a deviation"; exit 1; \
	fi

# ================================================================
# Power split of a sign-off run
# ================================================================

# Register power is taken apart at the clock pin in a session of its own,
# with the run's parasitics and activity; the rest comes from the run's
# power table and netlist.
POWER_RUN     ?= $(BUILD)/signoff/$(TOP)
POWER_LIBERTY  = $(VERIFY_LIBERTY) $(KIT_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

power-breakdown:
	@mkdir -p $(POWER_BUILD)
	POWER_LIBERTY="$(POWER_LIBERTY)" POWER_LEF="$(KIT_LEF)" POWER_DEF=$(POWER_RUN)/layout/final.def \
		POWER_SPEF=$(POWER_RUN)/parasitics/SS.spef POWER_SDC=$(POWER_RUN)/power/ports.sdc \
		POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_OUTPUT=$(POWER_BUILD)/flops.tsv \
		$(LAYOUT) power/flop_power.tcl > $(POWER_BUILD)/flops.log 2>&1 || { tail -20 $(POWER_BUILD)/flops.log; exit 1; }
	python3 power/power_breakdown.py --netlist $(POWER_RUN)/layout/final.v --table $(POWER_RUN)/power/instances.tsv \
		--activity $(POWER_RUN)/activity/activity.tcl --flops $(POWER_BUILD)/flops.tsv \
		--liberty $(POWER_LIBERTY) --settings flow/settings.tcl > $(POWER_BUILD)/breakdown.txt
	@cat $(POWER_BUILD)/breakdown.txt

# ================================================================
# A build with one gate held open
# ================================================================

# The final layout with the clock gate of one history macro held open by
# a tie cell, and the sign-off power group run on it; its macro rows go
# to tests/cases as the refused input of macro-power-fails.
OPEN_GATE       := $(POWER_BUILD)/open-gate
OPEN_GATE_NAME  := u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram.u_macro_gate.u_cell
OPEN_GATE_TABLE := tests/cases/macro_power_open_gate.tsv

.PHONY: open-gate-table
open-gate-table: finish
	@rm -rf $(OPEN_GATE) && mkdir -p $(OPEN_GATE)/pnr
	OPEN_GATE_INPUT=$(PNR)/6_final.odb OPEN_GATE_NAME='$(OPEN_GATE_NAME)' OPEN_GATE_OUTPUT=$(OPEN_GATE)/pnr \
		$(LAYOUT) scripts/open_gate.tcl > $(OPEN_GATE)/open_gate.log 2>&1 || { tail -20 $(OPEN_GATE)/open_gate.log; exit 1; }
	cp $(PNR)/6_final.gds $(OPEN_GATE)/pnr/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only power -D pnr_dir=$(OPEN_GATE)/pnr -j 4 --out $(OPEN_GATE)/signoff \
		| tee $(OPEN_GATE)/signoff.log
	python3 scripts/macro_power.py excerpt --table $(OPEN_GATE)/signoff/power/instances.tsv --settings flow/settings.tcl \
		--source "instances.tsv of the sign-off power group on a copy of the release 1.2 layout whose $(OPEN_GATE_NAME) is held open by a tie cell (make open-gate-table, scripts/open_gate.tcl)" \
		--output $(OPEN_GATE_TABLE)

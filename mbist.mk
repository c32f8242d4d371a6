# ----------------------------------------------------------------
# mbist.mk : memory test runs with planted macro faults
# ----------------------------------------------------------------

MBIST_WORK    ?= $(VERIFY)/mbist-faults
MBIST_JOBS    ?= 4
MBIST_NETLIST ?= $(FINAL_NETLIST)
MBIST_MODELS  := $(MACRO_MODELS) tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv
MBIST_FAULTS  := python3 scripts/mbist_faults.py

# The derivative runs the same faults on its own top and bench.
ifeq ($(TOP),bunburia_ftl8)
MBIST_DESIGN  := design_ftl8.json
MBIST_LANES   := 8
else
MBIST_DESIGN  := design.json
MBIST_LANES   := 2
endif
MBIST_BENCH   := $(TOP)_tb

.PHONY: mbist-faults mbist-faults-rtl mbist-faults-final mbist-faults-fails mbist-reset-fails

# One thread for each run, so that four runs side by side take four cores
mbist-faults-rtl mbist-faults-final mbist-faults-fails mbist-reset-fails: VERIFY_THREADS = 1

# ================================================================
# Fault runs
# ================================================================

# mbist_runs NAME SIMULATOR [PREPARE OPTIONS]: every run of the fault
# list in $(MBIST_WORK)/NAME, checked against the model's March result.
mbist_runs = rm -rf $(MBIST_WORK)/$(1) && \
	$(MBIST_FAULTS) prepare --out $(MBIST_WORK)/$(1) --model $(MBIST_MODELS) \
		--design $(MBIST_DESIGN) --lanes $(MBIST_LANES) $(3) && \
	$(MBIST_FAULTS) run --out $(MBIST_WORK)/$(1) --jobs $(MBIST_JOBS) \
		--command "$(2) -f $(MBIST_WORK)/$(1)/files.f --top $(MBIST_BENCH)" && \
	$(MBIST_FAULTS) check --out $(MBIST_WORK)/$(1)

mbist-faults: mbist-faults-rtl mbist-faults-final

mbist-faults-rtl:
	@$(call mbist_runs,rtl,$(RUN_RTL_SIM))

# A missing netlist fails the target in the prepare step.
mbist-faults-final: finish
	@$(call mbist_runs,final,$(RUN_GATE_SIM),--netlist $(MBIST_NETLIST) --liberty $(VERIFY_LIBERTY))

# ================================================================
# Refusal
# ================================================================

# The coupling run of macro 5 with its first failure expected in macro 6
# must be refused on the macro.
mbist-faults-fails:
	@mkdir -p $(MBIST_WORK)
	@if ( $(call mbist_runs,damaged,$(RUN_RTL_SIM),--damage coupling_h5) ) > $(MBIST_WORK)/damaged.log 2>&1; then \
		cat $(MBIST_WORK)/damaged.log; echo "mbist-faults accepted a first failure blamed on the wrong macro"; exit 1; \
	elif grep -q '^FAIL coupling_h5: .*: first failure in macro 5, expected macro 6$$' $(MBIST_WORK)/damaged.log; then \
		grep '^FAIL' $(MBIST_WORK)/damaged.log; echo "mbist-faults refused the wrong macro, as it must"; \
	else \
		tail -20 $(MBIST_WORK)/damaged.log; echo "mbist-faults failed, but not on the macro"; exit 1; \
	fi

# A copy of mbist_controller.sv whose reset sets REFUSED must fail the
# bench's read of MBIST_STATUS after the power-up reset, on the block or
# on the derivative (make ftl8-mbist-reset-fails).
mbist-reset-fails:
	@mkdir -p $(MBIST_WORK)/reset-damaged
	sed '/if (!reset_n) begin/,/end else if (start) begin/s/refused    <= 1.b0;/refused    <= 1'"'"'b1;/' \
		rtl/mbist_controller.sv > $(MBIST_WORK)/reset-damaged/mbist_controller.sv
	@test $$(diff rtl/mbist_controller.sv $(MBIST_WORK)/reset-damaged/mbist_controller.sv | grep -c '^>') -eq 1 \
		|| { echo "mbist-reset-fails: the reset of REFUSED was not found"; exit 1; }
	@$(bench_files) | sed 's#^rtl/mbist_controller.sv$$#$(MBIST_WORK)/reset-damaged/mbist_controller.sv#' \
		> $(MBIST_WORK)/reset-damaged/bench.f
	@if $(RUN_RTL_SIM) -f $(MBIST_WORK)/reset-damaged/bench.f --top $(MBIST_BENCH) +test=ring \
			> $(MBIST_WORK)/reset-damaged/run.log 2>&1 && grep -q '^BENCH PASS' $(MBIST_WORK)/reset-damaged/run.log; then \
		echo "mbist-reset-fails: the bench accepted MBIST_STATUS with REFUSED set by the reset"; exit 1; \
	elif grep -q '^BENCH FAIL mbist_idle: MBIST_STATUS reads 00000008 after the power-up reset' \
			$(MBIST_WORK)/reset-damaged/run.log; then \
		grep '^BENCH FAIL' $(MBIST_WORK)/reset-damaged/run.log; \
		echo "mbist-reset-fails: the bench refused the damaged reset, as it must"; \
	else \
		tail -20 $(MBIST_WORK)/reset-damaged/run.log; echo "mbist-reset-fails: the run failed, but not on MBIST_STATUS"; exit 1; \
	fi

# ================================================================
# Power and IR drop during a test
# ================================================================

# The sign-off command's power and IR checks over the window of the
# first test in the run that its configuration names. Only a pass of
# both passes here.
MBIST_CONFIG  := signoff/$(TOP)_mbist.toml
MBIST_SIGNOFF ?= $(SIGNOFF_OUT)/mbist
MBIST_WHOLE   ?= $(SIGNOFF_OUT)/mbist_window

# mbist_figures REPORT: power and IR drop of the window, both passed
mbist_figures = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	checks = report["checks"]; figures = report["figures"]; \
	bad = [name for name in ("power", "ir") if checks.get(name, {}).get("status") != "pass"]; \
	print("mbist-power: %.2f mW, IR drop %.2f%%" % (figures.get("power_mw", float("nan")), figures.get("ir_drop_pct", float("nan")))); \
	sys.exit("mbist-power: not passed: " + " ".join(bad) if bad else 0)' $(1)

.PHONY: mbist-power mbist-signoff

mbist-power: finish
	signoff run $(MBIST_CONFIG) -D pnr_dir=$(PNR) -D synth_dir=$(SYNTH) --only power,ir -j 4 \
		--out $(MBIST_SIGNOFF) | tee $(BUILD)/mbist-power.log
	@$(call mbist_figures,$(MBIST_SIGNOFF)/report.json)

# The same configuration with every check and the release bars, as a
# release runs it. Only SIGNOFF PASS counts.
mbist-signoff: finish frozen-start
	signoff run $(MBIST_CONFIG) -D pnr_dir=$(PNR) -D synth_dir=$(SYNTH) $(SIGNOFF_BARS) -j 4 \
		--out $(MBIST_WHOLE) | tee $(BUILD)/mbist-signoff.log
	@tail -1 $(BUILD)/mbist-signoff.log | grep -q '^SIGNOFF PASS'
	@$(call mbist_figures,$(MBIST_WHOLE)/report.json)

# ================================================================
# Picture
# ================================================================

.PHONY: picture-mbist

# Committed, so it is drawn only when asked for.
picture-mbist: finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR)/6_final.def PICTURE=doc/layout_mbist.png PICTURE_WIDTH=600 \
		openroad -no_splash -gui scripts/picture_mbist.tcl > $(PNR)/picture_mbist.log 2>&1
	@ls -l doc/layout_mbist.png

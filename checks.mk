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
		sed -e "s#@LIBERTY@#$${libs%, }#" -e 's#@THREADS@#$(VERIFY_THREADS)#' -e 's#@BUDGET@#$(EQUIV_BUDGET)#' \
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
shift = rm -rf $(VERIFY)/$(1) && mkdir -p $(VERIFY)/$(1) && \
	python3 scripts/scan_sim.py prepare --netlist $(2) --chains $(SCAN_CHAINS) --out $(VERIFY)/$(1) \
		--liberty $(VERIFY_LIBERTY) --model $(MACRO_MODELS) && \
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

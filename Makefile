# ----------------------------------------------------------------
# Makefile : synthesis and layout of bunburia_ftl
# ----------------------------------------------------------------

THREADS  ?= 8
STAGE    := scripts/stage.sh

# DESIGN selects the block (bunburia_ftl, two lanes) or its eight-lane
# derivative (bunburia_ftl8), which is built from the same sources into a
# folder of its own: make ftl8-TARGET runs TARGET for the derivative.
DESIGN   ?= bunburia_ftl
ifeq ($(DESIGN),bunburia_ftl8)
TOP      := bunburia_ftl8
BUILD    := build/ftl8
else ifeq ($(DESIGN),bunburia_ftl)
TOP      := bunburia_ftl
BUILD    := build
else
$(error DESIGN is bunburia_ftl or bunburia_ftl8, not $(DESIGN))
endif
SYNTH    := $(BUILD)/synth
PNR      := $(BUILD)/pnr

include tools/tools.mk
.DEFAULT_GOAL := all
include checks.mk
include views.mk
include scan_enable.mk
include eco.mk
include power.mk
include revision.mk
include spares.mk
include metal.mk
include mbist.mk
include derivative.mk
include start_idle.mk
include bench8.mk
include tables.mk
include gds_compare.mk

# The derivative's top is the block's, renamed and at LANES = 8
# (scripts/derive_top.py); every unit below it is shared.
DERIVED_TOP := rtl/derivative/bunburia_ftl8.sv
ifeq ($(TOP),bunburia_ftl8)
RTL_FILES   := $(sort $(filter-out rtl/bunburia_ftl.sv,$(wildcard rtl/*.sv)) $(DERIVED_TOP))
else
RTL_FILES   := $(sort $(wildcard rtl/*.sv))
endif
NETLIST     := $(SYNTH)/$(TOP).v
FLOW_SDC    := constraints/flow.sdc
SDC_FILES   := constraints/func.sdc constraints/flow.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(SDC_FILES) $(STAGE)

export PNR_DIR := $(PNR)
export DESIGN_TOP := $(TOP)
export THREADS NETLIST FLOW_SDC

ftl8-%:
	$(MAKE) DESIGN=bunburia_ftl8 $*

# The committed derivative top must be the one derived from the block's.
.PHONY: derived-top derived-top-fails
derived-top:
	python3 scripts/derive_top.py --check $(DERIVED_TOP)

# A derived top that missed a change of the block's must be refused.
derived-top-fails:
	@mkdir -p $(BUILD)/check
	sed 's/^    parameter int         SCAN_CHAINS = 20,/    parameter int         SCAN_CHAINS = 19,/' $(DERIVED_TOP) \
		> $(BUILD)/check/bunburia_ftl8.sv
	@if python3 scripts/derive_top.py --check $(BUILD)/check/bunburia_ftl8.sv > $(BUILD)/check/derived_top.log 2>&1; then \
		echo "derived-top accepted a stale derivative top"; exit 1; \
	else \
		cat $(BUILD)/check/derived_top.log; echo "derived-top refused the stale top, as it must"; \
	fi

.PHONY: all synth floorplan place cts route eco finish picture flow-ci check-layout check-layout-fails early clean \
	model-test function lanes check-final ci signoff-run signoff flow-ci-fails

all: finish

# ================================================================
# Stages
# ================================================================

# A stage runs again only when the content of one of its inputs changed.
# Each one's stamp holds the hash of those inputs.
define run_stage
	@mkdir -p $(dir $(1))
	@if $(STAGE) check $(1).stamp $(2); then \
		echo "$(notdir $(1)): up to date"; \
	else \
		echo "$(notdir $(1)): running"; \
		start=$$(date +%s); \
		$(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }; \
		echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s" | tee $(1).time; \
		$(STAGE) write $(1).stamp $(2); \
	fi
endef

synth:
ifeq ($(TOP),bunburia_ftl8)
	python3 scripts/derive_top.py --check $(DERIVED_TOP)
endif
	@mkdir -p $(SYNTH)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH)/rtl.list.new
	@cmp -s $(SYNTH)/rtl.list.new $(SYNTH)/rtl.list || mv $(SYNTH)/rtl.list.new $(SYNTH)/rtl.list
	$(call run_stage,$(SYNTH)/synth,$(RTL_FILES) $(SYNTH)/rtl.list tools/synth.tcl constraints/func.sdc,\
		$(SYNTHESIZE) $(SYNTH) $(SYNTH)/rtl.list $(THREADS) $(TOP))
	@cat $(SYNTH)/cell_counts.txt

# The block's pins are those of the release 1.1 abstract, shape for
# shape, and the derivative's those of its RTL freeze, whose abstract
# release 1.5 keeps. Placed by the floorplan's own rules, the derivative's
# pins move with the netlist.
ifeq ($(TOP),bunburia_ftl)
PIN_ABSTRACT := release/1.1/$(TOP).lef
else
PIN_ABSTRACT := release/1.5/$(TOP).lef
endif

floorplan: synth
	$(call run_stage,$(PNR)/floorplan,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(PIN_ABSTRACT),\
		PIN_ABSTRACT=$(PIN_ABSTRACT) $(LAYOUT) flow/floorplan.tcl)

place: floorplan
	$(call run_stage,$(PNR)/place,$(PNR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/mbist_regions.tcl flow/scan_stitch.tcl flow/spares.tcl scripts/report_paths.tcl,\
		$(LAYOUT) flow/place.tcl)

cts: place
	$(call run_stage,$(PNR)/cts,$(PNR)/place.odb $(FLOW_COMMON) flow/cts.tcl scripts/report_clocks.tcl scripts/report_clock_leaves.tcl,\
		$(LAYOUT) flow/cts.tcl)

# Release 1.2 is laid out afresh on the release 1.0 floorplan, since its
# clock tree changed at every SRAM. LAYOUT_START=eco instead patches the
# release 1.0 layout to the current RTL (eco.mk), as release 1.1 was built.
LAYOUT_START ?= fresh

ifeq ($(LAYOUT_START),eco)
route: eco-function
ECO_KEEP_PLACES := 1
ROUTE_KIND      := incremental
FINAL_ECO       := eco2
else
route: cts
	$(call run_stage,$(PNR)/route,$(PNR)/cts.odb $(FLOW_COMMON) flow/route.tcl,\
		$(LAYOUT) flow/route.tcl)
ECO_KEEP_PLACES := 0
ROUTE_KIND      := full
FINAL_ECO       := eco
endif

# After a functional ECO a second round repairs what the first one's
# routing left, on its own database.
eco: route
	$(call run_stage,$(PNR)/eco,$(PNR)/route.odb $(PNR)/route.def $(PNR)/route_summary.txt $(FLOW_COMMON) flow/eco.tcl,\
		ECO_KEEP_PLACES=$(ECO_KEEP_PLACES) $(LAYOUT) flow/eco.tcl)
	@cat $(PNR)/eco_report.txt
ifeq ($(FINAL_ECO),eco2)
	$(call run_stage,$(PNR)/eco2,$(PNR)/eco.odb $(PNR)/eco.def $(PNR)/eco_summary.txt $(FLOW_COMMON) flow/eco.tcl,\
		ECO_KEEP_PLACES=1 ECO_INPUT=eco ECO_OUTPUT=eco2 $(LAYOUT) flow/eco.tcl)
	@cat $(PNR)/eco2_report.txt
endif

finish: eco
	$(call run_stage,$(PNR)/finish,$(PNR)/$(FINAL_ECO).odb $(FLOW_COMMON) flow/finish.tcl scripts/report_ir.tcl scripts/report_clocks.tcl scripts/report_sram_clocks.tcl $(PNR)/$(FINAL_ECO).spef,\
		FINISH_INPUT=$(FINAL_ECO) $(LAYOUT) flow/finish.tcl)
	$(call run_stage,$(PNR)/gds,$(PNR)/6_final.def scripts/def2gds.py,\
		$(STREAM_GDS))

# ================================================================
# GDS and picture
# ================================================================

KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach tag,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
KIT_GDS := $(foreach tag,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

STREAM_GDS = klayout -zz -rd def_file=$(PNR)/6_final.def -rd gds_file=$(PNR)/6_final.gds \
	-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEF)" -rd cell_gds="$(KIT_GDS)" \
	-r scripts/def2gds.py

# The picture is committed, so it is drawn only when asked for.
picture: finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR)/6_final.def PICTURE=doc/layout.png PICTURE_WIDTH=440 \
		openroad -exit -no_init -no_splash scripts/picture.tcl > $(PNR)/picture.log 2>&1
	@ls -l doc/layout.png

# ================================================================
# Continuous integration
# ================================================================

# The whole flow through detailed routing and the ECO, then the figures
# of the ECO's database against the pending list: an unrouted net, a
# router violation or negative slack fails unless signoff/pending names it.
flow-ci: eco
	tclsh scripts/check_route.tcl $(PNR)/$(FINAL_ECO)_summary.txt signoff/pending $(TOP) $(ROUTE_KIND)

# A copy of the figures with a setup miss and a router violation must be refused.
flow-ci-fails: eco
	@mkdir -p $(BUILD)/check
	sed -e 's#^setup/func/SS .*#setup/func/SS      -12.5#' -e 's#^router_violations .*#router_violations  3#' \
		$(PNR)/$(FINAL_ECO)_summary.txt > $(BUILD)/check/eco_summary.txt
	@if tclsh scripts/check_route.tcl $(BUILD)/check/eco_summary.txt signoff/pending $(TOP) $(ROUTE_KIND) \
			> $(BUILD)/check/eco_summary.log 2>&1; then \
		echo "flow-ci accepted a damaged summary"; exit 1; \
	else \
		grep -i fail $(BUILD)/check/eco_summary.log; echo "flow-ci refused the damaged summary, as it must"; \
	fi

# ================================================================
# Checks
# ================================================================

ifeq ($(LAYOUT_START),eco)
LAYOUT_DEF ?= $(PNR)/route.def
EARLY_DEF  := $(RELEASE_PNR)/place.def
else
LAYOUT_DEF ?= $(PNR)/place.def
EARLY_DEF  := $(PNR)/place.def
endif
CHECK = LAYOUT_DEF=$(1) SCAN_CHAIN_FILE=$(PNR)/scan_chains.txt \
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_layout.tcl

check-layout:
	$(call CHECK,$(LAYOUT_DEF))

# A copy with one pilot pin moved to the south edge must be refused.
check-layout-fails:
	@mkdir -p $(BUILD)/check
	sed -E '/^ *- pilot_tvalid /,/;$$/ s/PLACED \( [0-9]+ ([0-9]+) \) (N|S|E|W|FN|FS|FE|FW)/PLACED ( 50000 0 ) S/' \
		$(LAYOUT_DEF) > $(BUILD)/check/damaged.def
	@if $(call CHECK,$(BUILD)/check/damaged.def) > $(BUILD)/check/damaged.log 2>&1; then \
		echo "check-layout accepted a damaged layout"; exit 1; \
	else \
		grep FAIL $(BUILD)/check/damaged.log; echo "check-layout refused the damaged layout, as it must"; \
	fi

# A copy of the final layout with an M7 supply strap on a reserved track
# of the west die margin must be refused.
MARGIN_TRACK := 528

.PHONY: check-layout-margin-fails
check-layout-margin-fails: finish
	@mkdir -p $(BUILD)/check
	awk '/^SPECIALNETS/ { inside = 1 } \
		inside && !done && / NEW M7 [0-9]+ \+ SHAPE STRIPE / { \
			line = $$0; sub(/\( [0-9]+ /, "( $(MARGIN_TRACK) ", line); sub(/\) \( [0-9]+ /, ") ( $(MARGIN_TRACK) ", line); \
			print line; done = 1 } \
		{ print } END { exit !done }' $(PNR)/6_final.def > $(BUILD)/check/margin.def
	@if $(call CHECK,$(BUILD)/check/margin.def) > $(BUILD)/check/margin.log 2>&1; then \
		echo "check-layout accepted an M7 strap on a reserved track of the die margin"; exit 1; \
	elif grep -q 'FAIL.*1 shapes of the block on reserved M7 tracks' $(BUILD)/check/margin.log; then \
		grep FAIL $(BUILD)/check/margin.log; echo "check-layout refused the strap in the die margin, as it must"; \
	else \
		grep FAIL $(BUILD)/check/margin.log; tail -5 $(BUILD)/check/margin.log; \
		echo "check-layout failed, but not on the strap in the die margin"; exit 1; \
	fi

# A copy of the final layout with the test enable of one history macro's
# clock gate moved from its tie cell to scan_en must be refused.
SRAM_GATE := u_front_correlator.g_cell[0].g_antenna[0].u_history.u_sram.u_macro_gate.u_cell

.PHONY: check-layout-sram-gate-fails
check-layout-sram-gate-fails: finish
	@mkdir -p $(BUILD)/check
	python3 scripts/def_move_pin.py $(PNR)/6_final.def $(BUILD)/check/sram_gate.def '$(SRAM_GATE)' SE scan_en
	@if $(call CHECK,$(BUILD)/check/sram_gate.def) > $(BUILD)/check/sram_gate.log 2>&1; then \
		echo "check-layout accepted a macro clock gate on scan_en"; exit 1; \
	elif grep -q 'FAIL: clock gate .*u_macro_gate.u_cell of macro .* has its test enable on net scan_en' $(BUILD)/check/sram_gate.log; then \
		grep FAIL $(BUILD)/check/sram_gate.log; echo "check-layout refused the macro clock gate on scan_en, as it must"; \
	else \
		grep FAIL $(BUILD)/check/sram_gate.log; tail -5 $(BUILD)/check/sram_gate.log; \
		echo "check-layout failed, but not on the macro clock gate"; exit 1; \
	fi

# ================================================================
# Function and constraints
# ================================================================

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT    := $(BUILD)/signoff

model-test:
	python3 -m pytest -q tests/model

# Bench, coverage and mutants by the sign-off command, in a folder of their own
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

lanes:
	scripts/run_lanes.sh

# The bench must refuse a race in which the case allows only symbols that
# took part of a register write.
ORDER_FAILS := $(BUILD)/order-fails

.PHONY: order-fails
order-fails:
	@mkdir -p $(ORDER_FAILS)
	python3 tb/bench_cases.py --damaged $(ORDER_FAILS)
	verilator --binary --timing -Wno-fatal -j 2 --top-module bunburia_ftl_tb -Mdir $(ORDER_FAILS)/obj \
		-f tb/bench.f > $(ORDER_FAILS)/build.log 2>&1 || { tail -20 $(ORDER_FAILS)/build.log; exit 1; }
	@if $(ORDER_FAILS)/obj/Vbunburia_ftl_tb +test=order +cases=$(ORDER_FAILS) > $(ORDER_FAILS)/run.log 2>&1 \
			&& grep -q '^BENCH PASS' $(ORDER_FAILS)/run.log; then \
		echo "the bench accepted a symbol that took part of a write"; exit 1; \
	elif grep -q '^BENCH FAIL order: race 1 (C4), .* is no allowed outcome' $(ORDER_FAILS)/run.log; then \
		grep -m 1 '^BENCH FAIL' $(ORDER_FAILS)/run.log; echo "order-fails: the bench refused the damaged race, as it must"; \
	else \
		tail -20 $(ORDER_FAILS)/run.log; echo "the bench failed, but not on the damaged race"; exit 1; \
	fi

ifeq ($(LAYOUT_START),eco)
early: frozen-start
else
early: place
endif
early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/early

check-final: finish
	$(call CHECK,$(PNR)/6_final.def)

# The SRAM clock report of the finish stage: each macro's clock within
# 12 ps of its registers, and every SRAM path and gate enable met.
.PHONY: sram-clocks sram-clocks-fails
sram-clocks: finish
	python3 scripts/check_sram_clocks.py $(PNR)/sram_clocks.rpt

# A copy in which one history macro is clocked 15 ps after its registers
# must be refused.
sram-clocks-fails: finish
	@mkdir -p $(BUILD)/check
	awk '!done && $$1 ~ /u_history/ { $$3 = sprintf("%.1f", $$4 + 15.0); $$5 = "-15.0"; done = 1 } { print }' \
		$(PNR)/sram_clocks.rpt > $(BUILD)/check/sram_clocks.rpt
	@if python3 scripts/check_sram_clocks.py $(BUILD)/check/sram_clocks.rpt > $(BUILD)/check/sram_clocks.log 2>&1; then \
		echo "sram-clocks accepted a macro clocked 15 ps late"; exit 1; \
	elif grep -q '^FAIL: .*clock -15.0 ps from its registers' $(BUILD)/check/sram_clocks.log; then \
		grep '^FAIL' $(BUILD)/check/sram_clocks.log; echo "sram-clocks refused the late macro clock, as it must"; \
	else \
		cat $(BUILD)/check/sram_clocks.log; echo "sram-clocks failed, but not on the late clock"; exit 1; \
	fi

# ================================================================
# Continuous integration and sign-off
# ================================================================

ci:
	scripts/run_steps.sh $(BUILD)/ci model-test function lanes order-fails order-margin order-margin-fails \
		pacing-fails fifo-mutant history-hold \
		history-hold-fails window-fails revision-ties revision-ties-fails revision-bench-fails abstract-tables abstract-tables-fails flow-ci flow-ci-fails \
		check-layout check-layout-fails early check-final check-layout-margin-fails check-layout-sram-gate-fails check-layout-unchained-fails spares spares-fails \
		revision-ties-final revision-ties-final-fails sram-clocks sram-clocks-fails equiv abstract-compare \
		abstract-compare-fails model-budgets model-budgets-fails model-budgets-allowance-fails insertion-delays \
		insertion-delays-fails scan-enable scan-enable-fails macro-power-fails mbist-faults mbist-faults-fails \
		mbist-reset-fails reset-reference-fails start-idle start-idle-fails block-unchanged block-unchanged-fails derived-top \
		derived-top-fails derived-bench ftl8-function ftl8-lanes-fails ftl8-order8-fails ftl8-order-margin \
		ftl8-order-margin-fails ftl8-fifo8-mutant ftl8-window-fails ftl8-mbist-reset-fails ftl8-reset-reference-fails xprop-ftl8 \
		ftl8-flow-ci ftl8-early ftl8-check-final ftl8-check-layout-margin-fails ftl8-equiv

# Only SIGNOFF PASS counts here; an open or failed run fails the target.
# Each design holds its frozen layout (frozen-start). The whole runs of
# make signoff judge the release bars too (SIGNOFF_BARS= leaves them out).
SIGNOFF_BARS ?= --release

signoff-run: finish frozen-start
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) -j 4 --out $(SIGNOFF_OUT)/$(TOP) | tee $(BUILD)/signoff-run.log
	@tail -1 $(BUILD)/signoff-run.log | grep -q '^SIGNOFF PASS'

signoff:
	scripts/run_steps.sh $(BUILD)/signoff-steps model-test lanes order-fails order-margin order-margin-fails \
		pacing-fails fifo-mutant \
		head-mode-mutant history-hold history-hold-fails window-fails revision-ties revision-ties-fails \
		revision-bench-fails finish check-final check-layout-margin-fails check-layout-sram-gate-fails check-layout-unchained-fails spares spares-fails \
		revision-ties-final revision-ties-final-fails sram-clocks sram-clocks-fails equiv scan-sim xprop \
		mbist-faults mbist-faults-fails mbist-reset-fails reset-reference-fails start-idle start-idle-fails \
		views views-fails \
		abstract-compare abstract-compare-fails abstract-tables abstract-tables-fails model-budgets model-budgets-fails \
		model-budgets-allowance-fails insertion-delays insertion-delays-fails scan-enable scan-enable-fails \
		loop-report macro-power-fails \
		gds-compare gds-compare-fails signoff-run macro-power mbist-signoff metal-eco-fails metal-signoff block-unchanged \
		block-unchanged-fails

clean:
	rm -rf $(SYNTH) $(PNR) $(BUILD)/check

# ----------------------------------------------------------------
# views.mk : hand-off views and the loop report
# ----------------------------------------------------------------

# The including Makefile keeps its own default goal.
views_default_goal := $(.DEFAULT_GOAL)

VIEWS          := $(BUILD)/views
FINAL_DB       := $(PNR)/6_final.odb
FINAL_V        := $(PNR)/6_final.v
FINAL_GDS      := $(PNR)/6_final.gds
VIEW_THREADS   := 4
VIEW_MODES     := func shift
VIEW_SDC_FILES := $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc)

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef) $(VIEW_SDC_FILES)

# Every view session loads the final database; a session's script and
# arguments come after the environment below.
VIEW_SESSION = THREADS=$(VIEW_THREADS) FINAL_DB=$(FINAL_DB)

.PHONY: views views-fails

views: $(VIEWS)/views.ok

# The final views come from the finish stage; a checkout without them
# runs it once.
$(FINAL_DB) $(FINAL_V) $(FINAL_GDS) &:
	$(MAKE) finish

# ================================================================
# Hand-off views
# ================================================================

$(VIEWS)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(FINAL_V)
	@mkdir -p $(VIEWS)
	cp $< $@

# The timing models are written against a copy of the functional SDC
# without set_driving_cell, since the model would otherwise count the
# port driver into every arc and the top would count it again.
$(VIEWS)/model.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_%_clocks.txt: $(FINAL_DB) $(VIEWS)/model.sdc \
		scripts/view_load.tcl scripts/write_timing_view.tcl scripts/report_clocks.tcl flow/settings.tcl
	$(VIEW_SESSION) VIEW_CORNERS=$(if $(filter ss,$*),slow,fast) \
		VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEW_SDC=$(VIEWS)/model.sdc VIEW_CLOCKS=$(VIEWS)/$(TOP)_$*_clocks.txt \
		VIEW_LIBRARY=$(TOP)_$* VIEW_LIBERTY=$(VIEWS)/$(TOP)_$*.lib \
		$(LAYOUT) scripts/write_timing_view.tcl > $(VIEWS)/$(TOP)_$*.log 2>&1 \
		|| { tail -20 $(VIEWS)/$(TOP)_$*.log; exit 1; }

# The SDC of each mode is written by the tool from constraints/MODE.sdc,
# so that it stands without the helpers that the source calls.
$(VIEWS)/$(TOP).lef $(VIEW_SDC_FILES) &: $(FINAL_DB) $(VIEW_MODES:%=constraints/%.sdc) \
		scripts/view_load.tcl scripts/write_abstract.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	$(VIEW_SESSION) VIEW_CORNERS=slow VIEW_MODES="$(VIEW_MODES)" \
		VIEW_LEF=$(VIEWS)/$(TOP).lef VIEW_SDC_PREFIX=$(VIEWS)/$(TOP) \
		$(LAYOUT) scripts/write_abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS)/abstract.log; exit 1; }

# ================================================================
# View checks
# ================================================================

# check_views FOLDER: the LEF, both models, the netlist and every SDC in
# FOLDER read back in a fresh session.
check_views = THREADS=$(VIEW_THREADS) VIEW_CORNERS=slow VIEW_NETLIST=$(1)/$(TOP).v \
	VIEW_LEF=$(1)/$(TOP).lef VIEW_LIBERTY_SS=$(1)/$(TOP)_ss.lib VIEW_LIBERTY_FF=$(1)/$(TOP)_ff.lib \
	VIEW_SDC="$(VIEW_MODES:%=$(1)/$(TOP)_%.sdc)" $(LAYOUT) scripts/check_views.tcl

# refuse FOLDER,PATTERN,DAMAGE: the check must fail on the views in
# FOLDER, and on a line that matches PATTERN.
define refuse
	@if $(call check_views,$(1)) > $(1)/check.log 2>&1; then \
		echo "views accepted $(3)"; exit 1; \
	elif grep -q '$(2)' $(1)/check.log; then \
		grep -E 'FAIL|Error' $(1)/check.log; echo "views refused $(3), as they must"; \
	else \
		tail -20 $(1)/check.log; echo "views failed on $(3), but not as expected"; exit 1; \
	fi
endef

# Every view must be there and hold what its format starts with. The
# check then reads them back.
$(VIEWS)/views.ok: $(VIEW_FILES) scripts/check_views.tcl scripts/view_load.tcl flow/settings.tcl
	@rm -f $@
	@for view in $(VIEW_FILES); do \
		test -s $$view || { echo "FAIL: $$view is missing or empty"; exit 1; }; \
	done
	@test "$$(od -An -tx1 -N4 $(VIEWS)/$(TOP).gds | tr -d ' ')" = 00060002 \
		|| { echo "FAIL: $(VIEWS)/$(TOP).gds has no GDS header"; exit 1; }
	@for corner in ss ff; do \
		head -1 $(VIEWS)/$(TOP)_$$corner.spef | grep -q '^\*SPEF' \
			&& grep -q '^\*D_NET' $(VIEWS)/$(TOP)_$$corner.spef \
			|| { echo "FAIL: $(VIEWS)/$(TOP)_$$corner.spef has no SPEF header or nets"; exit 1; }; \
	done
	@grep -q '^module $(TOP) ' $(VIEWS)/$(TOP).v \
		|| { echo "FAIL: $(VIEWS)/$(TOP).v has no module $(TOP)"; exit 1; }
	$(call check_views,$(VIEWS)) > $(VIEWS)/check.log 2>&1 \
		|| { grep -E 'FAIL|Error' $(VIEWS)/check.log; exit 1; }
	@grep -E '^(lef|sdc|netlist|$(TOP)_)' $(VIEWS)/check.log
	@touch $@
	@ls -l $(VIEW_FILES)

# Three damaged copies must be refused: one whose slow model keeps only its
# single-bit pins, one whose abstract lost its M3 obstruction, and one with
# the abstract of the last release, whose M7 obstruction covers the
# reserved tracks in the west die margin.
ifeq ($(TOP),bunburia_ftl8)
MARGIN_VERSION := 1.5
else
MARGIN_VERSION := 1.1
endif
MARGIN_ABSTRACT := release/$(MARGIN_VERSION)/$(TOP).lef

views-fails: $(VIEWS)/views.ok
	@mkdir -p $(VIEWS)/damaged $(VIEWS)/damaged_abstract
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_ff.lib $(VIEW_SDC_FILES) $(VIEWS)/damaged/
	awk '/^    bus\(/ { skip = 1 } /^  }$$/ { skip = 0 } !skip' $(VIEWS)/$(TOP)_ss.lib \
		> $(VIEWS)/damaged/$(TOP)_ss.lib
	$(call refuse,$(VIEWS)/damaged,^FAIL: pins of $(TOP)_ss ,the slow model without its bus pins)
	cp $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(VIEW_SDC_FILES) $(VIEWS)/damaged_abstract/
	awk '/^  OBS/ { inside = 1 } inside && $$1 == "LAYER" { layer = $$2 } \
		!(inside && layer == "M3" && $$1 == "RECT" && !removed++)' $(VIEWS)/$(TOP).lef \
		> $(VIEWS)/damaged_abstract/$(TOP).lef
	$(call refuse,$(VIEWS)/damaged_abstract,^FAIL: M3 obstructions leave the die open,the abstract without an M3 obstruction)
	@mkdir -p $(VIEWS)/margin_abstract
	cp $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(VIEW_SDC_FILES) $(VIEWS)/margin_abstract/
	cp $(MARGIN_ABSTRACT) $(VIEWS)/margin_abstract/$(TOP).lef
	$(call refuse,$(VIEWS)/margin_abstract,^FAIL: M7 obstructions close reserved tracks,the release $(MARGIN_VERSION) abstract that closes the west margin's reserved tracks)

# ================================================================
# Abstract against the frozen release
# ================================================================

# The block's pins and outline are those of release 1.1, the derivative's
# those of its RTL freeze. Release 1.6 opened the reserved M7 tracks in
# the die margins, and release 1.7 keeps them on new layouts, so both
# references are its own.
ABSTRACT_VERSION := 1.7
ABSTRACT_RELEASE ?= $(shell git rev-parse --short HEAD)
ABSTRACT_SOURCE  := release 1.7
ABSTRACT_LAYOUT  := that commit
ifeq ($(TOP),bunburia_ftl8)
ABSTRACT_TARGET  := ftl8-abstract-reference
else
ABSTRACT_TARGET  := abstract-reference
endif
ABSTRACT_REFERENCE := release/$(ABSTRACT_VERSION)/$(TOP).lef
ABSTRACT_FOLDER    := $(VIEWS)/release-$(ABSTRACT_VERSION)
ABSTRACT_OBS       ?= routing
ABSTRACT_COMPARE    = python3 scripts/compare_abstract.py --obs $(ABSTRACT_OBS) $(ABSTRACT_REFERENCE)

# One M4 track
ABSTRACT_SHIFT := 0.048

.PHONY: abstract-compare abstract-compare-fails abstract-reference

# The outline, every pin and its shapes, and the obstructions on metal
# and cut layers must equal those of the reference. The implant
# obstructions follow the placed cells, so they are listed but do not
# fail (ABSTRACT_OBS=compare counts them too).
abstract-compare: $(VIEWS)/$(TOP).lef $(ABSTRACT_REFERENCE) scripts/compare_abstract.py
	$(ABSTRACT_COMPARE) $(VIEWS)/$(TOP).lef

# refuse_abstract LEF,PATTERN,DAMAGE: the comparison must fail on LEF,
# with a line that matches PATTERN.
define refuse_abstract
	@if $(ABSTRACT_COMPARE) $(1) > $(1:.lef=.log) 2>&1; then \
		echo "abstract-compare accepted $(3)"; exit 1; \
	elif grep -q '$(2)' $(1:.lef=.log); then \
		grep -E '$(2)' $(1:.lef=.log); echo "abstract-compare refused $(3), as it must"; \
	else \
		tail -20 $(1:.lef=.log); echo "abstract-compare failed on $(3), but not as expected"; exit 1; \
	fi
endef

# Two damaged copies of the current abstract must be refused: one with
# pilot_tvalid moved up one track, and one cut off halfway.
abstract-compare-fails: $(VIEWS)/$(TOP).lef $(ABSTRACT_REFERENCE) scripts/compare_abstract.py
	@mkdir -p $(VIEWS)/damaged_pins
	awk -v shift=$(ABSTRACT_SHIFT) '$$1 == "PIN" { pin = $$2 } \
		pin == "pilot_tvalid" && $$1 == "RECT" { \
			$$3 = sprintf("%.3f", $$3 + shift); $$5 = sprintf("%.3f", $$5 + shift); moved++ } \
		$$1 == "END" && $$2 == pin { pin = "" } \
		{ print } END { exit !moved }' $(VIEWS)/$(TOP).lef > $(VIEWS)/damaged_pins/moved.lef
	$(call refuse_abstract,$(VIEWS)/damaged_pins/moved.lef,^DIFF pin pilot_tvalid: shape .* only in candidate,a moved pilot_tvalid)
	head -n $$(( $$(wc -l < $(VIEWS)/$(TOP).lef) / 2 )) $(VIEWS)/$(TOP).lef > $(VIEWS)/damaged_pins/truncated.lef
	$(call refuse_abstract,$(VIEWS)/damaged_pins/truncated.lef,^FAIL: .*unexpected end of file,an abstract cut off halfway)

# The reference is written from the final database of that release, which
# must be given (RELEASE_FINAL_DB=...) so that the current build never
# becomes its own reference. The writer's header line gives way to one
# naming the release and its commit.
abstract-reference:
	@test -s "$(RELEASE_FINAL_DB)" || { echo "FAIL: RELEASE_FINAL_DB must name the final database of $(ABSTRACT_SOURCE)"; exit 1; }
	@mkdir -p $(ABSTRACT_FOLDER) $(dir $(ABSTRACT_REFERENCE))
	THREADS=$(VIEW_THREADS) FINAL_DB=$(RELEASE_FINAL_DB) VIEW_CORNERS=slow VIEW_MODES="$(VIEW_MODES)" \
		VIEW_LEF=$(ABSTRACT_FOLDER)/$(TOP).lef VIEW_SDC_PREFIX=$(ABSTRACT_FOLDER)/$(TOP) \
		$(LAYOUT) scripts/write_abstract.tcl > $(ABSTRACT_FOLDER)/abstract.log 2>&1 \
		|| { tail -20 $(ABSTRACT_FOLDER)/abstract.log; exit 1; }
	{ echo "# Abstract of $(ABSTRACT_SOURCE) (commit $(ABSTRACT_RELEASE)) written by scripts/write_abstract.tcl"; \
	  echo "# from the final layout of $(ABSTRACT_LAYOUT), with make $(ABSTRACT_TARGET)"; \
	  grep -v '^#' $(ABSTRACT_FOLDER)/$(TOP).lef; } > $(ABSTRACT_REFERENCE)

# ================================================================
# Port budgets on the timing models
# ================================================================

.PHONY: model-budgets model-budgets-fails model-budgets-allowance-fails

# The functional constraints without the sign-off helpers, whose
# at_mean_arrival the check supplies, and with the port driver on the
# data inputs only: the mean clock arrival is measured without one, as
# the model is written. And a top around the model.
$(VIEWS)/budget.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	grep -v '^[[:space:]]*source /opt/signoff/sdc.tcl' $< \
		| sed '/^[[:space:]]*set_driving_cell/s/\[all_inputs\]/[budget_data_inputs]/' > $@
	@test $$(grep -c 'source /opt/signoff/sdc.tcl\|budget_data_inputs' $< $@ | awk -F: '{s += $$2} END {print s}') -eq 2 \
		|| { echo "budget.sdc: the helpers' source line or the driving cell was not found"; exit 1; }

$(VIEWS)/budget_top.v: $(VIEWS)/$(TOP).v scripts/model_wrapper.py
	python3 scripts/model_wrapper.py $< --top $(TOP) --wrapper budget_top --output $@

# The chip's clock tree need not track the block's between corners. The
# allowance moves each neighbour's clock at FF off the block's mean by
# this share (percent) of the block's FF mean register clock arrival,
# early and late.
BUDGET_TRACKING      := 10
BUDGET_TRACKING_WIDE := 60
BUDGET_WIDE          := $(VIEWS)/budgets_wide

# budgets CORNER,MODEL,SDC,REPORT[,TABLE,TRACKING]: every budgeted port of
# the model timed and met at one corner, with the neighbours' clocks at
# the block's mean. With a TABLE, every slack of both checks goes there,
# at FF also with the neighbours' clocks early and late by TRACKING.
# The driving cell of the constraints comes from the kit's RVT buffers.
budgets = MODEL_CORNER=$(1) MODEL_LIBERTY=$(VIEWS)/$(TOP)_$(2).lib MODEL_CLOCKS=$(VIEWS)/$(TOP)_$(2)_clocks.txt \
	MODEL_DRIVER=$(KIT_NLDM)/asap7sc7p5t_INVBUF_RVT_$(if $(filter ss,$(2)),SS,FF)_nldm_220122.lib.gz \
	MODEL_WRAPPER=$(VIEWS)/budget_top.v MODEL_SDC=$(3) MODEL_REPORT=$(4) \
	$(if $(5),MODEL_TABLE=$(5) MODEL_TRACKING=$(6) MODEL_PLACEMENTS="$(if $(filter ss,$(2)),balanced,early balanced late)") \
	$(LAYOUT) scripts/check_model_budgets.tcl

# allowance FOLDER,TRACKING: the sessions of both corners, with their
# reports and tables in FOLDER.
define allowance
	@mkdir -p $(1)
	$(call budgets,slow,ss,$(VIEWS)/budget.sdc,$(1)/budgets_ss.txt,$(1)/budget_table_ss.txt,$(2)) > $(1)/budgets_ss.log 2>&1 \
		|| { tail -20 $(1)/budgets_ss.log; exit 1; }
	$(call budgets,fast,ff,$(VIEWS)/budget.sdc,$(1)/budgets_ff.txt,$(1)/budget_table_ff.txt,$(2)) > $(1)/budgets_ff.log 2>&1 \
		|| { tail -20 $(1)/budgets_ff.log; exit 1; }
	@grep -h '^model budgets\|^placements' $(1)/budgets_ss.log $(1)/budgets_ff.log
endef

BUDGET_INPUTS := $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(VIEWS)/$(TOP)_ss_clocks.txt $(VIEWS)/$(TOP)_ff_clocks.txt \
	$(VIEWS)/budget.sdc $(VIEWS)/budget_top.v scripts/check_model_budgets.tcl scripts/budget_allowance.py

# The balanced check fails on a missed budget. A port that only the
# allowance takes below zero is listed with the budget the chip must hold.
model-budgets: $(BUDGET_INPUTS)
	$(call allowance,$(VIEWS),$(BUDGET_TRACKING))
	@sort -k3 -g $(VIEWS)/budgets_ss.txt | head -3; sort -k3 -g $(VIEWS)/budgets_ff.txt | head -3
	python3 scripts/budget_allowance.py --design $(TOP) --tracking $(BUDGET_TRACKING) \
		--slow $(VIEWS)/budget_table_ss.txt --fast $(VIEWS)/budget_table_ff.txt \
		--allowance $(VIEWS)/budgets_allowance.txt --groups $(VIEWS)/budget_groups.txt
	@cat $(VIEWS)/budget_groups.txt; echo; cat $(VIEWS)/budgets_allowance.txt

# A copy of the constraints that gives the pilot inputs 500 ps in place of
# 270 must be refused at SS.
model-budgets-fails: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ss_clocks.txt $(VIEWS)/budget.sdc $(VIEWS)/budget_top.v
	sed 's/-max 270 \$$pilot_inputs/-max 500 $$pilot_inputs/' $(VIEWS)/budget.sdc > $(VIEWS)/budget_damaged.sdc
	@! cmp -s $(VIEWS)/budget.sdc $(VIEWS)/budget_damaged.sdc || { echo "model-budgets-fails: the pilot budget was not found"; exit 1; }
	@if $(call budgets,slow,ss,$(VIEWS)/budget_damaged.sdc,$(VIEWS)/budgets_damaged.txt) > $(VIEWS)/budgets_damaged.log 2>&1; then \
		echo "model-budgets accepted pilot inputs 500 ps late"; exit 1; \
	elif grep -q '^pilot_t.* max *-' $(VIEWS)/budgets_damaged.txt; then \
		grep -m 3 '^pilot_t.* max *-' $(VIEWS)/budgets_damaged.txt; echo "model-budgets refused the late pilot inputs, as it must"; \
	else \
		tail -20 $(VIEWS)/budgets_damaged.log; echo "model-budgets failed, but not on the pilot inputs"; exit 1; \
	fi

# An allowance far wider than the chip's tree needs must take hold ports
# below zero and list each with a chip budget.
model-budgets-allowance-fails: $(BUDGET_INPUTS)
	$(call allowance,$(BUDGET_WIDE),$(BUDGET_TRACKING_WIDE))
	@if python3 scripts/budget_allowance.py --design $(TOP) --tracking $(BUDGET_TRACKING_WIDE) --expect-listed \
			--slow $(BUDGET_WIDE)/budget_table_ss.txt --fast $(BUDGET_WIDE)/budget_table_ff.txt \
			--allowance $(BUDGET_WIDE)/budgets_allowance.txt --groups $(BUDGET_WIDE)/budget_groups.txt; then \
		head -12 $(BUDGET_WIDE)/budgets_allowance.txt; \
		echo "an allowance of $(BUDGET_TRACKING_WIDE)% listed ports with their chip budgets, as it must"; \
	else \
		echo "an allowance of $(BUDGET_TRACKING_WIDE)% listed no port, or one without its chip budget"; exit 1; \
	fi

# ================================================================
# Clock insertion delays
# ================================================================

# Each corner's view session writes its own clock file; the table takes
# both. ring_clk drives no SRAM macro in either design.
INSERTION_CLOCKS   := $(VIEWS)/$(TOP)_ss_clocks.txt $(VIEWS)/$(TOP)_ff_clocks.txt
INSERTION_NO_MACRO := ring_clk
insertion_delays = python3 scripts/insertion_delays.py --design $(TOP) --slow $(1) --fast $(2) \
	$(INSERTION_NO_MACRO:%=--no-macro %) --source "final layout of the sources of commit $(LAYOUT_COMMIT)" --output $(3)

.PHONY: insertion-delays insertion-delays-fails

insertion-delays: $(INSERTION_CLOCKS) scripts/insertion_delays.py
	$(call insertion_delays,$(word 1,$(INSERTION_CLOCKS)),$(word 2,$(INSERTION_CLOCKS)),$(VIEWS)/insertion_delays.txt)
	@cat $(VIEWS)/insertion_delays.txt

# The FF clock file without its macro row must be refused.
insertion-delays-fails: $(INSERTION_CLOCKS) scripts/insertion_delays.py
	@mkdir -p $(VIEWS)/damaged_clocks
	grep -v '^core_clk *macros' $(word 2,$(INSERTION_CLOCKS)) > $(VIEWS)/damaged_clocks/$(TOP)_ff_clocks.txt
	@! cmp -s $(word 2,$(INSERTION_CLOCKS)) $(VIEWS)/damaged_clocks/$(TOP)_ff_clocks.txt \
		|| { echo "insertion-delays-fails: the macro row was not found"; exit 1; }
	@if $(call insertion_delays,$(word 1,$(INSERTION_CLOCKS)),$(VIEWS)/damaged_clocks/$(TOP)_ff_clocks.txt,$(VIEWS)/damaged_clocks/insertion_delays.txt) \
			> $(VIEWS)/damaged_clocks/insertion_delays.log 2>&1; then \
		echo "insertion-delays accepted a clock file without its macro row"; exit 1; \
	elif grep -q '^FAIL: core_clk macros at FF: no row' $(VIEWS)/damaged_clocks/insertion_delays.log; then \
		cat $(VIEWS)/damaged_clocks/insertion_delays.log; echo "insertion-delays refused the missing macro row, as it must"; \
	else \
		cat $(VIEWS)/damaged_clocks/insertion_delays.log; echo "insertion-delays failed, but not on the macro row"; exit 1; \
	fi

# ================================================================
# Loop report
# ================================================================

LOOP_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
LOOP_LIBERTY := $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The last commit that changed what the layout is built from
LAYOUT_COMMIT = $(shell git log -1 --format=%h -- rtl constraints flow eco.mk scripts/netlist_patch.py tools/synth.tcl tools/tools.mk 2>/dev/null || echo unknown)

# Two phase-ramp and twelve correlation accumulator buses. The loop
# engine has its two cells at every lane count, and LANES reaches only its
# quiet-symbol bypass, so the derivative has the same 14.
FIXED_LOOP_BUSES := 14

ifeq ($(TOP),bunburia_ftl8)
LOOP_REPORT := doc/loop_report_ftl8.rst
LOOP_TARGET := ftl8-loop-report
else
LOOP_REPORT := doc/loop_report.rst
LOOP_TARGET := loop-report
endif

.PHONY: loop-report
loop-report: $(VIEWS)/loop_report.txt $(LOOP_REPORT)

$(VIEWS)/loop_registers.txt: $(FINAL_V) scripts/loop_report.py
	@mkdir -p $(VIEWS)
	python3 scripts/loop_report.py find --netlist $(FINAL_V) --top $(TOP) \
		--lef $(LOOP_LEF) --liberty $(LOOP_LIBERTY) --output $@

$(VIEWS)/loop_paths.txt: $(VIEWS)/loop_registers.txt $(FINAL_DB) constraints/func.sdc \
		scripts/view_load.tcl scripts/loop_timing.tcl flow/settings.tcl
	$(VIEW_SESSION) VIEW_CORNERS="slow fast" VIEW_SPEF=$(VIEWS)/loop.spef \
		VIEW_SDC=constraints/func.sdc LOOP_LIST=$< LOOP_PATHS=$@.partial \
		$(LAYOUT) scripts/loop_timing.tcl > $(VIEWS)/loop_timing.log 2>&1 \
		|| { tail -20 $(VIEWS)/loop_timing.log; exit 1; }
	mv $@.partial $@
	@rm -f $(VIEWS)/loop.spef

$(VIEWS)/loop_report.txt $(LOOP_REPORT) &: $(VIEWS)/loop_paths.txt scripts/loop_report.py
	python3 scripts/loop_report.py write --paths $< --database $(FINAL_DB) \
		--fixed-buses $(FIXED_LOOP_BUSES) --text $(VIEWS)/loop_report.txt --rst $(LOOP_REPORT) \
		--source $(LAYOUT_COMMIT) --target $(LOOP_TARGET)

.DEFAULT_GOAL := $(views_default_goal)

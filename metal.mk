# ----------------------------------------------------------------
# metal.mk : metal-only change on the release layout
# ----------------------------------------------------------------

METAL         := $(BUILD)/metal
METAL_SRC     := $(METAL)/src
METAL_SYNTH   := $(METAL)/synth
METAL_BASE    ?= $(PNR)
METAL_TREE    ?= .
METAL_RELEASE := 1.7
METAL_CHANGES ?= eco/release-$(METAL_RELEASE).changes
METAL_CONFIG  := signoff/$(TOP)_metal.toml
METAL_SIGNOFF ?= $(SIGNOFF_OUT)/metal

# Each design patches its own cases, so the derivative's patch carries
# its name. The patches of earlier releases stay in eco/ and are not
# applied here.
ifeq ($(TOP),bunburia_ftl8)
METAL_DESIGN  := design_ftl8.json
METAL_CASES   := tests/cases8
METAL_PATCHES ?= eco/bunburia_ftl8-release-$(METAL_RELEASE).patch
else
METAL_DESIGN  := design.json
METAL_CASES   := tests/cases
METAL_PATCHES ?= eco/release-$(METAL_RELEASE).patch
endif

# The changed nets are routed on these layers alone, and the route stage
# refuses a changed net whose old wire reaches above them. The [frozen]
# table of the sign-off configuration holds every mask from V4 up.
METAL_LAYERS  := M2-M4

# The base is the flow's own final layout unless another folder is named.
METAL_BASE_BUILD := $(if $(filter $(PNR),$(METAL_BASE)),finish)

.PHONY: metal-patch metal-synth metal-eco metal-eco-fails metal-signoff

# ================================================================
# Patched sources
# ================================================================

# The patches go onto a copy, never onto the working tree. Its own
# design file points into the copy, because the sign-off checks build
# the bench, the netlist simulation and the RTL comparison from the
# design's source list alone. METAL_TREE may name another tree to copy,
# such as an export of the release commit.
metal-patch:
	@for patch in $(METAL_PATCHES); do test -f $$patch || { echo "metal-patch: no patch $$patch"; exit 1; }; done
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)/tests
	cd $(METAL_TREE) && cp -r rtl tb model $(METAL_DESIGN) $(abspath $(METAL_SRC))/
	cd $(METAL_TREE) && cp -r $(METAL_CASES) $(abspath $(METAL_SRC))/tests/
	@for patch in $(METAL_PATCHES); do \
		echo "patch $$patch"; \
		patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/metal_design.py $(METAL_SRC) --design $(METAL_DESIGN)

metal-synth: metal-patch
	@mkdir -p $(METAL_SYNTH)
	@python3 -c 'import json, os, sys; print("\n".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' \
		$(METAL_SRC)/$(METAL_DESIGN) > $(METAL_SYNTH)/rtl.list.new
	@cmp -s $(METAL_SYNTH)/rtl.list.new $(METAL_SYNTH)/rtl.list || mv $(METAL_SYNTH)/rtl.list.new $(METAL_SYNTH)/rtl.list
	$(call run_stage,$(METAL_SYNTH)/synth,$$(cat $(METAL_SYNTH)/rtl.list) $(METAL_SYNTH)/rtl.list tools/synth.tcl constraints/func.sdc,\
		$(SYNTHESIZE) $(METAL_SYNTH) $(METAL_SYNTH)/rtl.list $(THREADS) $(TOP))
	@cat $(METAL_SYNTH)/cell_counts.txt

# ================================================================
# Metal change
# ================================================================

METAL_STREAM_GDS = klayout -zz -rd def_file=$(METAL)/6_final.def -rd gds_file=$(METAL)/6_final.gds \
	-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEF)" -rd cell_gds="$(KIT_GDS)" \
	-r scripts/def2gds.py

METAL_CHECK = python3 scripts/splice_nets.py check --base $(METAL_BASE)/6_final.def --changed $(METAL)/changed_nets.txt

# Route the changed nets with every other net held, splice their wiring
# into the base DEF, then the finish stage's reports and the GDS. The
# last step holds every other net of the final DEF to the base's text.
metal-eco: $(METAL_BASE_BUILD)
	$(call run_stage,$(METAL)/route,$(METAL_BASE)/6_final.def $(METAL_CHANGES) metal.mk $(FLOW_COMMON) flow/eco_metal.tcl,\
		METAL_DIR=$(METAL) METAL_BASE_DEF=$(METAL_BASE)/6_final.def METAL_CHANGES=$(METAL_CHANGES) \
		METAL_LAYERS=$(METAL_LAYERS) $(LAYOUT) flow/eco_metal.tcl)
	$(call run_stage,$(METAL)/splice,$(METAL_BASE)/6_final.def $(METAL)/scratch.def $(METAL)/changed_nets.txt scripts/splice_nets.py,\
		python3 scripts/splice_nets.py splice --base $(METAL_BASE)/6_final.def --routed $(METAL)/scratch.def \
			--changed $(METAL)/changed_nets.txt --output $(METAL)/patched.def)
	$(call run_stage,$(METAL)/views,$(METAL)/patched.def $(FLOW_COMMON) scripts/metal_views.tcl,\
		METAL_DIR=$(METAL) $(LAYOUT) scripts/metal_views.tcl)
	$(call run_stage,$(METAL)/finish,$(METAL)/metal.odb $(METAL)/metal.spef $(FLOW_COMMON) flow/finish.tcl \
		scripts/report_ir.tcl scripts/report_clocks.tcl scripts/report_sram_clocks.tcl,\
		PNR_DIR=$(METAL) FINISH_INPUT=metal $(LAYOUT) flow/finish.tcl)
	$(call run_stage,$(METAL)/gds,$(METAL)/6_final.def scripts/def2gds.py,\
		$(METAL_STREAM_GDS))
	$(call run_stage,$(METAL)/check,$(METAL_BASE)/6_final.def $(METAL)/6_final.def $(METAL)/changed_nets.txt scripts/splice_nets.py,\
		$(METAL_CHECK) --final $(METAL)/6_final.def --output $(METAL)/check_report.txt)
	@cat $(METAL)/route_report.txt $(METAL)/check_report.txt > $(METAL)/metal_report.txt
	@cat $(METAL)/metal_report.txt

# A copy of the final DEF with one held net's wire moved by one unit
# must be refused.
metal-eco-fails: metal-eco
	@mkdir -p $(METAL)/check
	awk '/^NETS / { nets = 1 } nets && !done && match($$0, /^      NEW M2 \( [0-9]+ /) { \
		$$0 = substr($$0, 1, 15) (substr($$0, 16, RLENGTH - 16) + 1) substr($$0, RLENGTH); done = 1 } { print }' \
		$(METAL)/6_final.def > $(METAL)/check/damaged.def
	@if $(METAL_CHECK) --final $(METAL)/check/damaged.def --output $(METAL)/check/damaged.txt \
			> $(METAL)/check/damaged.log 2>&1; then \
		echo "metal-eco accepted a held net with a moved wire"; exit 1; \
	elif grep -q '^FAIL: net .* differs' $(METAL)/check/damaged.log; then \
		grep '^FAIL' $(METAL)/check/damaged.log; echo "metal-eco refused the moved wire, as it must"; \
	else \
		cat $(METAL)/check/damaged.log; echo "metal-eco failed, but not on the moved wire"; exit 1; \
	fi

# ================================================================
# Sign-off
# ================================================================

# Only SIGNOFF PASS counts here; an open or failed run fails the target.
metal-signoff: metal-eco metal-synth
	signoff run $(METAL_CONFIG) -D metal_dir=$(METAL) -D base_dir=$(METAL_BASE) $(SIGNOFF_BARS) -j 4 --out $(METAL_SIGNOFF) \
		| tee $(METAL)/signoff-run.log
	@tail -1 $(METAL)/signoff-run.log | grep -q '^SIGNOFF PASS'

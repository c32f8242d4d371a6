# ----------------------------------------------------------------
# eco.mk : functional ECO on the release 1.0 layout
# ----------------------------------------------------------------

RELEASE_COMMIT := c9aa7daebaa15428b749249deea1708d38334948
RELEASE        := $(BUILD)/release-1.0
RELEASE_PNR    := $(RELEASE)/pnr
RELEASE_SYNTH  := $(RELEASE)/synth

# The patch goes from the release's netlist to the netlist of the current
# RTL, into the layout folder of the flow.
ECO_SYNTH := $(SYNTH)
ECO_PNR   := $(PNR)

.PHONY: frozen-start eco-function eco-report

# ================================================================
# Release database
# ================================================================

# The frozen layout is rebuilt from its own commit, with its own make and
# the thread count of the release run, so that it repeats exactly: for
# the block, release 1.0, whose pins and outline every later release
# keeps; for the derivative, its RTL freeze, whose pins and outline
# release 1.5 and later keep. The stamp holds the commit, so the build
# runs once. The inner make is called by name, not as $(MAKE), so that
# make -n does not run it and none of this make's variables reach it.
ifeq ($(TOP),bunburia_ftl8)
FROZEN_COMMIT := d15ae68c991e7353c65fa8a9000283a427dd662b
FROZEN_DIR    := $(BUILD)/freeze
FROZEN_DESIGN := DESIGN=bunburia_ftl8
else
FROZEN_COMMIT := $(RELEASE_COMMIT)
FROZEN_DIR    := $(RELEASE)
FROZEN_DESIGN :=
endif

frozen-start:
	@if [ "$$(cat $(FROZEN_DIR)/release.stamp 2>/dev/null)" = "$(FROZEN_COMMIT)" ] \
			&& [ -s $(FROZEN_DIR)/pnr/6_final.odb ]; then \
		echo "frozen-start: commit $(FROZEN_COMMIT) is built in $(FROZEN_DIR)"; \
	else \
		rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)/src && \
		git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_DIR)/src && \
		start=$$(date +%s) && \
		( cd $(FROZEN_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
			make finish $(FROZEN_DESIGN) BUILD=$(abspath $(FROZEN_DIR)) THREADS=8 ) > $(FROZEN_DIR)/build.log 2>&1 \
			|| { tail -20 $(FROZEN_DIR)/build.log; exit 1; }; \
		echo "frozen-start: $$(( $$(date +%s) - start )) s" | tee $(FROZEN_DIR)/build.time; \
		echo $(FROZEN_COMMIT) > $(FROZEN_DIR)/release.stamp; \
	fi

# ================================================================
# Functional patch
# ================================================================

ECO_LEF     := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
ECO_LIBERTY  = $(VERIFY_LIBERTY) $(KIT_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
ECO_SESSION  = PNR_DIR=$(ECO_PNR) ECO_START_DB=$(RELEASE_PNR)/6_final.odb \
	ECO_START_CHAINS=$(RELEASE_PNR)/scan_chains.txt ECO_PATCH_FILE=$(ECO_PNR)/patch.tcl

# Changed endpoints and their new cones; a change that the patch cannot
# carry stops here with its reason.
eco-function: frozen-start synth
	$(call run_stage,$(ECO_PNR)/diff,$(RELEASE_SYNTH)/$(TOP).v $(ECO_SYNTH)/$(TOP).v $(RELEASE_PNR)/6_final.v scripts/netlist_patch.py,\
		python3 scripts/netlist_patch.py diff --old $(RELEASE_SYNTH)/$(TOP).v --new $(ECO_SYNTH)/$(TOP).v \
			--layout $(RELEASE_PNR)/6_final.v \
			--top $(TOP) --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) \
			--patch $(ECO_PNR)/patch.tcl --summary $(ECO_PNR)/endpoints.txt)
	@head -20 $(ECO_PNR)/endpoints.txt
	$(call run_stage,$(ECO_PNR)/route,$(RELEASE_PNR)/6_final.odb $(ECO_PNR)/patch.tcl $(FLOW_COMMON) flow/eco_function.tcl,\
		$(ECO_SESSION) $(LAYOUT) flow/eco_function.tcl)
	@head -12 $(ECO_PNR)/function_report.txt

# Cells and wires of the final layout against the release, and timing
eco-report: finish
	$(call run_stage,$(ECO_PNR)/report,$(RELEASE_PNR)/6_final.def $(ECO_PNR)/6_final.def $(ECO_PNR)/$(FINAL_ECO)_summary.txt scripts/netlist_patch.py,\
		python3 scripts/netlist_patch.py report --start $(RELEASE_PNR) --eco $(ECO_PNR) --summary $(FINAL_ECO)_summary.txt \
			--output $(ECO_PNR)/eco_function_report.txt --frozen $(ECO_PNR)/frozen.toml \
			--start-file $(RELEASE_PNR)/6_final.def)
	@cat $(ECO_PNR)/eco_function_report.txt

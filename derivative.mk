# ----------------------------------------------------------------
# derivative.mk : both designs held to their release digests
# ----------------------------------------------------------------

.PHONY: block-unchanged block-unchanged-fails

# ================================================================
# The block stays as released
# ================================================================

# The two-lane block rebuilt from these sources must give the synthesized
# netlist and final DEF of release 1.7, byte for byte. The digests are
# those of the release 1.7 build.
RELEASE_DIGESTS  := release/1.7
RELEASED_DIGESTS := $(RELEASE_DIGESTS)/bunburia_ftl.sha256

block-unchanged:
	$(MAKE) DESIGN=bunburia_ftl finish
	cd build && sha256sum --strict -c $(abspath $(RELEASED_DIGESTS))

# A DEF with one cell moved must be refused.
block-unchanged-fails:
	$(MAKE) DESIGN=bunburia_ftl finish
	@rm -rf build/check/unchanged && mkdir -p build/check/unchanged/synth build/check/unchanged/pnr
	cp build/synth/bunburia_ftl.v build/check/unchanged/synth/
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
		build/pnr/6_final.def > build/check/unchanged/pnr/6_final.def
	@if (cd build/check/unchanged && sha256sum --strict -c $(abspath $(RELEASED_DIGESTS))) \
			> build/check/unchanged.log 2>&1; then \
		echo "block-unchanged accepted a moved cell"; exit 1; \
	elif grep -q '^pnr/6_final.def: FAILED' build/check/unchanged.log; then \
		cat build/check/unchanged.log; echo "block-unchanged refused the moved cell, as it must"; \
	else \
		cat build/check/unchanged.log; echo "block-unchanged failed, but not on the DEF"; exit 1; \
	fi

# ================================================================
# Release digests
# ================================================================

.PHONY: release-digests derivative-unchanged

# Written from the builds of a release and committed. Release 1.7 changes
# the RTL of both designs, so the digests are new.
release-digests:
	@mkdir -p $(RELEASE_DIGESTS)
	cd build && sha256sum synth/bunburia_ftl.v pnr/6_final.def > $(abspath $(RELEASE_DIGESTS))/bunburia_ftl.sha256
	cd build/ftl8 && sha256sum synth/bunburia_ftl8.v pnr/6_final.def > $(abspath $(RELEASE_DIGESTS))/bunburia_ftl8.sha256
	@cat $(RELEASE_DIGESTS)/*.sha256

# The derivative rebuilt from these sources must give the netlist and
# final DEF of release 1.7.
derivative-unchanged:
	$(MAKE) DESIGN=bunburia_ftl8 finish
	cd build/ftl8 && sha256sum --strict -c $(abspath $(RELEASE_DIGESTS))/bunburia_ftl8.sha256

# ================================================================
# The derivative
# ================================================================

.PHONY: signoff-ftl8

# The derivative from committed files into build/ftl8: its top and bench
# checked against the block's, the layout, the project's own checks, its
# views, the whole sign-off runs of the layout, the memory-test window
# and the metal revision with the release bars, then the block's digests
# once more.
signoff-ftl8:
	scripts/run_steps.sh build/ftl8/signoff-steps derived-top derived-top-fails derived-bench \
		ftl8-lanes-fails ftl8-order8-fails ftl8-order-margin ftl8-order-margin-fails ftl8-fifo8-mutant \
		ftl8-window-fails ftl8-mbist-reset-fails ftl8-reset-reference-fails ftl8-finish ftl8-check-final ftl8-check-layout-margin-fails ftl8-check-layout-sram-gate-fails ftl8-scan-sim ftl8-equiv \
		ftl8-spares ftl8-spares-fails ftl8-sram-clocks ftl8-revision-ties ftl8-revision-ties-final ftl8-mbist-faults \
		ftl8-views ftl8-views-fails ftl8-abstract-compare ftl8-abstract-compare-fails ftl8-model-budgets \
		ftl8-model-budgets-fails ftl8-model-budgets-allowance-fails ftl8-insertion-delays ftl8-insertion-delays-fails \
		ftl8-scan-enable ftl8-scan-enable-fails \
		ftl8-loop-report xprop-ftl8 ftl8-signoff-run ftl8-macro-power-fails \
		ftl8-gds-compare ftl8-macro-power ftl8-mbist-signoff ftl8-metal-eco-fails ftl8-metal-signoff derivative-unchanged \
		block-unchanged

# Committed, so it is drawn only when asked for: the derivative's final
# layout with each lane's registers in a colour of its own.
.PHONY: picture-ftl8
picture-ftl8:
	$(MAKE) DESIGN=bunburia_ftl8 finish
	QT_QPA_PLATFORM=offscreen DESIGN_TOP=bunburia_ftl8 LAYOUT_DEF=build/ftl8/pnr/6_final.def \
		PICTURE=doc/layout_ftl8.png PICTURE_WIDTH=600 \
		openroad -no_splash -gui scripts/picture_lanes.tcl > build/ftl8/pnr/picture_lanes.log 2>&1
	@ls -l doc/layout_ftl8.png

# ================================================================
# Four-state reset run of the derivative
# ================================================================

# The block's reset run on the derivative's top, with its source, lane
# count and cases; the testbench copy is made in the build folder.
XPROP8 := build/ftl8/verify/xprop

.PHONY: xprop-ftl8
xprop-ftl8:
	@rm -rf $(XPROP8) && mkdir -p $(XPROP8)
	sed -e 's/^    bunburia_ftl dut ($$/    bunburia_ftl8 dut (/' \
		-e 's/^        \.DEFAULT_TEST  ("lengths")$$/        .DEFAULT_TEST  ("lengths"),\n        .TOP_SOURCE    ("$(subst /,\/,$(DERIVED_TOP))"),\n        .TOP_LANES     (8),\n        .CASE_DIRECTORY ("tests\/cases8")/' \
		tb/xprop_tb.sv > $(XPROP8)/xprop_tb.sv
	@test $$(grep -c -e '^    bunburia_ftl8 dut ($$' -e '\.TOP_LANES     (8)' $(XPROP8)/xprop_tb.sv) -eq 2 \
		|| { echo "xprop-ftl8: the reset run's top or parameters were not found"; exit 1; }
	sed 's#^rtl/bunburia_ftl.sv$$#$(DERIVED_TOP)#' tb/bench.f | grep -v '^tb/bunburia_ftl_tb.sv$$' > $(XPROP8)/bench.f
	@{ $(RUN_RTL_SIM) -f $(XPROP8)/bench.f $(XPROP8)/xprop_tb.sv --top xprop_tb > $(XPROP8)/simulation.log 2>&1; \
		status=$$?; grep -E '^(summary|BENCH|FIGURE lanes)' $(XPROP8)/simulation.log; \
		[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(XPROP8)/simulation.log && grep -q '^FIGURE lanes 8$$' $(XPROP8)/simulation.log; } \
		|| { grep -m 5 -i error $(XPROP8)/simulation.log; echo "xprop-ftl8: FAIL"; exit 1; }
	@echo "xprop-ftl8: PASS"

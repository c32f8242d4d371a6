# ----------------------------------------------------------------
# gds_compare.mk : streamed layout against release 1.5's
# ----------------------------------------------------------------

.PHONY: base-layout gds-compare gds-compare-fails

# ================================================================
# Release 1.5 layout
# ================================================================

# Rebuilt from its own commit with the thread count of the release run,
# as frozen-start does. The stamp holds the commit, so it runs once.
BASE_VERSION := 1.5
BASE_COMMIT  := 87dc8d3293d2ea73be60e006973949895e358e4e
BASE_DIR     := $(BUILD)/release-$(BASE_VERSION)

base-layout:
	@if [ "$$(cat $(BASE_DIR)/release.stamp 2>/dev/null)" = "$(BASE_COMMIT)" ] \
			&& [ -s $(BASE_DIR)/pnr/6_final.gds ]; then \
		echo "base-layout: release $(BASE_VERSION) is built in $(BASE_DIR)"; \
	else \
		rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/src && \
		git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src && \
		start=$$(date +%s) && \
		( cd $(BASE_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
			make finish DESIGN=$(TOP) BUILD=$(abspath $(BASE_DIR)) THREADS=8 ) > $(BASE_DIR)/build.log 2>&1 \
			|| { tail -20 $(BASE_DIR)/build.log; exit 1; }; \
		echo "base-layout: $$(( $$(date +%s) - start )) s" | tee $(BASE_DIR)/build.time; \
		echo $(BASE_COMMIT) > $(BASE_DIR)/release.stamp; \
	fi

# ================================================================
# XOR
# ================================================================

# xor REFERENCE,CANDIDATE,REPORT,EXPECT: every layer of both files
# compared, with the count of differing shapes on each, and the outcome
# held to EXPECT (equal or differ).
xor = klayout -zz -rd reference=$(1) -rd candidate=$(2) -rd report=$(3) -rd expect=$(4) -rd threads=4 \
	-r scripts/gds_xor.py

# Release 1.6 respins both designs, since the obstructions of the margin
# tracks change their placement, so the masks must differ from 1.5's.
GDS_EXPECT := differ

gds-compare: finish base-layout
	$(call xor,$(BASE_DIR)/pnr/6_final.gds,$(PNR)/6_final.gds,$(BUILD)/gds_compare.txt,$(GDS_EXPECT)) \
		> $(BUILD)/gds_compare.log 2>&1 || { cat $(BUILD)/gds_compare.log; exit 1; }
	@cat $(BUILD)/gds_compare.txt
	@tail -1 $(BUILD)/gds_compare.log

# A copy of the layout with one M7 box on a reserved track of the west
# die margin must be found to differ from the layout, by that one shape.
gds-compare-fails: finish
	@mkdir -p $(BUILD)/check
	klayout -zz -rd input=$(PNR)/6_final.gds -rd output=$(BUILD)/check/added.gds -rd layer=70/0 \
		-rd box="512 1000 544 5000" -r scripts/gds_add_shape.py
	@if $(call xor,$(PNR)/6_final.gds,$(BUILD)/check/added.gds,$(BUILD)/check/gds_compare.txt,equal) \
			> $(BUILD)/check/gds_compare.log 2>&1; then \
		echo "gds-compare accepted a layout with an added M7 box"; exit 1; \
	elif grep -q '^  70/0 .* 1$$' $(BUILD)/check/gds_compare.txt; then \
		grep -E '^ *70/0|differing shapes$$' $(BUILD)/check/gds_compare.txt; \
		echo "gds-compare refused the added M7 box, as it must"; \
	else \
		tail -20 $(BUILD)/check/gds_compare.log; echo "gds-compare failed, but not on the added box"; exit 1; \
	fi

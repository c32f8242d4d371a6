# ----------------------------------------------------------------
# scan_enable.mk : scan control trees and the clock stop
# ----------------------------------------------------------------

.PHONY: scan-enable scan-enable-fails

SCAN_ENABLE := $(VIEWS)/scan_enable.txt

scan-enable: $(SCAN_ENABLE)
	@cat $<

# scan_session CORNER,SPEF,SDC,FIGURES: the final layout at one corner,
# with the views' parasitics and shift constraints.
scan_session = THREADS=$(VIEW_THREADS) FINAL_DB=$(FINAL_DB) VIEW_CORNERS=$(1) SCAN_SPEF=$(2) \
	SCAN_SDC=$(3) SCAN_FIGURES=$(4) $(LAYOUT) scripts/report_scan_enable.tcl

# The commit of the constraints and scripts that the report reads
SCAN_SOURCE = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

# scan_report SLOW,FAST,REPORT: both corners' figures in one report, which
# fails where a figure is missing.
scan_report = python3 scripts/scan_enable.py --slow $(1) --fast $(2) --design $(TOP) \
	--layout $(FINAL_DB) --source $(SCAN_SOURCE) --output $(3)

$(VIEWS)/scan_enable_%.txt: $(FINAL_DB) $(VIEWS)/$(TOP)_%.spef constraints/shift.sdc \
		scripts/report_scan_enable.tcl scripts/view_load.tcl flow/settings.tcl
	$(call scan_session,$(if $(filter ss,$*),slow,fast),$(VIEWS)/$(TOP)_$*.spef,constraints/shift.sdc,$@.partial) \
		> $(VIEWS)/scan_enable_$*.log 2>&1 || { tail -20 $(VIEWS)/scan_enable_$*.log; exit 1; }
	mv $@.partial $@

$(SCAN_ENABLE): $(VIEWS)/scan_enable_ss.txt $(VIEWS)/scan_enable_ff.txt scripts/scan_enable.py
	$(call scan_report,$(VIEWS)/scan_enable_ss.txt,$(VIEWS)/scan_enable_ff.txt,$@.partial)
	mv $@.partial $@

# A copy of the shift constraints that holds scan_en at 0 leaves it no
# timed pin at FF, and the report must refuse it.
SCAN_DAMAGED := $(VIEWS)/damaged_scan

scan-enable-fails: $(VIEWS)/scan_enable_ss.txt $(FINAL_DB) $(VIEWS)/$(TOP)_ff.spef scripts/report_scan_enable.tcl scripts/scan_enable.py
	@mkdir -p $(SCAN_DAMAGED)
	{ cat constraints/shift.sdc; echo 'set_case_analysis 0 [get_ports scan_en]'; } > $(SCAN_DAMAGED)/shift.sdc
	$(call scan_session,fast,$(VIEWS)/$(TOP)_ff.spef,$(SCAN_DAMAGED)/shift.sdc,$(SCAN_DAMAGED)/scan_enable_ff.txt) \
		> $(SCAN_DAMAGED)/scan_enable_ff.log 2>&1 || { tail -20 $(SCAN_DAMAGED)/scan_enable_ff.log; exit 1; }
	@if $(call scan_report,$(VIEWS)/scan_enable_ss.txt,$(SCAN_DAMAGED)/scan_enable_ff.txt,$(SCAN_DAMAGED)/scan_enable.txt) \
			> $(SCAN_DAMAGED)/report.log 2>&1; then \
		echo "scan-enable accepted a scan_en held at 0"; exit 1; \
	elif grep -q '^FAIL: .*scan_en \(reaches no pin\|arrives at 0 of\)' $(SCAN_DAMAGED)/report.log; then \
		cat $(SCAN_DAMAGED)/report.log; echo "scan-enable refused the scan_en held at 0, as it must"; \
	else \
		cat $(SCAN_DAMAGED)/report.log; echo "scan-enable failed, but not on scan_en"; exit 1; \
	fi

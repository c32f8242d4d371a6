# ----------------------------------------------------------------
# revision.mk : release tie pairs of the ID register
# ----------------------------------------------------------------

# revision_check NETLIST [OPTIONS]
revision_check = python3 scripts/check_revision_ties.py $(1) $(2) --lef $(KIT_LEF) --top $(TOP)
REVISION_WORK  = $(BUILD)/check/revision

.PHONY: revision-ties revision-ties-final revision-ties-fails revision-ties-final-fails revision-bench-fails

# ================================================================
# Tie pairs in the netlists
# ================================================================

revision-ties: synth
	$(call revision_check,$(SYNTH)/$(TOP).v)

# The final layout adds the rule that both ties of a pair sit side by side.
revision-ties-final: finish
	$(call revision_check,$(PNR)/6_final.v,--def $(PNR)/6_final.def)

# ================================================================
# Refusals
# ================================================================

# A copy of the synthesized netlist whose 32 ties are removed, with each
# revision net replaced by the constant that its tie gave. It reads the
# same ID and is still proved equal to the RTL, so only this check can
# refuse it.
revision-ties-fails: synth
	@mkdir -p $(REVISION_WORK)
	awk 'FNR == NR { \
			if ($$1 ~ /^TIE(HI|LO)x/ && index($$2, "\\u_ring_node.u_revision.") == 1) { \
				kind = ($$1 ~ /^TIEHI/) ? "1\047b1" : "1\047b0"; getline; \
				net = $$0; sub(/^ *\.[HL]\( */, "", net); sub(/ *\) *$$/, "", net); value[net] = kind } \
			next } \
		$$1 ~ /^TIE(HI|LO)x/ && index($$2, "\\u_ring_node.u_revision.") == 1 { getline; getline; next } \
		$$1 == "wire" { name = $$0; sub(/^ *wire +/, "", name); sub(/ *; *$$/, "", name); if (name in value) next } \
		match($$0, /\(.*\)/) { net = substr($$0, RSTART + 1, RLENGTH - 2); gsub(/^ +| +$$/, "", net); \
			if (net in value) sub(/\(.*\)/, "(" value[net] ")") } \
		{ print }' $(SYNTH)/$(TOP).v $(SYNTH)/$(TOP).v > $(REVISION_WORK)/folded.v
	@test $$(grep -c "1'b[01]" $(REVISION_WORK)/folded.v) -ge 16 \
		|| { echo "revision-ties-fails: the revision nets were not found"; exit 1; }
	@if $(call revision_check,$(REVISION_WORK)/folded.v) > $(REVISION_WORK)/folded.log 2>&1; then \
		echo "revision-ties accepted a netlist with the ties folded into constants"; exit 1; \
	elif grep -q '^FAIL: bit 0: no tie cell u_high, u_low of pair' $(REVISION_WORK)/folded.log \
			&& grep -q '^FAIL: u_ring_node: [0-9]* cell inputs take a constant' $(REVISION_WORK)/folded.log; then \
		grep -m 1 '^FAIL: bit' $(REVISION_WORK)/folded.log; grep '^FAIL: u_ring_node' $(REVISION_WORK)/folded.log; \
		echo "revision-ties refused the folded ties, as it must"; \
	else \
		cat $(REVISION_WORK)/folded.log; echo "revision-ties failed, but not on the folded ties"; exit 1; \
	fi

# A copy of the final DEF with the low tie of pair 0 one row up
revision-ties-final-fails: finish
	@mkdir -p $(REVISION_WORK)
	awk '$$2 == "u_ring_node.u_revision.g_bit\\[0\\].u_low" { \
			for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") $$(i + 3) += 270 } \
		{ print }' $(PNR)/6_final.def > $(REVISION_WORK)/moved.def
	@! cmp -s $(PNR)/6_final.def $(REVISION_WORK)/moved.def \
		|| { echo "revision-ties-final-fails: the tie of pair 0 was not found"; exit 1; }
	@if $(call revision_check,$(PNR)/6_final.v,--def $(REVISION_WORK)/moved.def) > $(REVISION_WORK)/moved.log 2>&1; then \
		echo "revision-ties-final accepted a pair split over two rows"; exit 1; \
	elif grep -q '^FAIL: bit 0: the ties of .* are in different rows' $(REVISION_WORK)/moved.log; then \
		grep '^FAIL' $(REVISION_WORK)/moved.log; echo "revision-ties-final refused the split pair, as it must"; \
	else \
		cat $(REVISION_WORK)/moved.log; echo "revision-ties-final failed, but not on the split pair"; exit 1; \
	fi

# The bench decodes every ID read. A copy of revision_ties.sv that takes
# each bit from the other tie must fail the ring case on the release field.
revision-bench-fails:
	@mkdir -p $(VERIFY)/revision-bench
	sed 's/? high : low;/? low : high;/' rtl/revision_ties.sv > $(VERIFY)/revision-bench/revision_ties.sv
	@! cmp -s rtl/revision_ties.sv $(VERIFY)/revision-bench/revision_ties.sv \
		|| { echo "revision-bench-fails: the tie choice was not found"; exit 1; }
	sed 's#^rtl/revision_ties.sv$$#$(VERIFY)/revision-bench/revision_ties.sv#' tb/bench.f > $(VERIFY)/revision-bench/bench.f
	@if $(call bench,revision-bench,$(VERIFY)/revision-bench/bench.f,+test=ring); then \
		echo "revision-bench-fails: the ring case passed with every release bit inverted"; exit 1; \
	elif grep -q '^%Error: ID 4246[0-9a-f]*: release [0-9]*\.[0-9]*, expected' $(VERIFY)/revision-bench/run.log; then \
		grep -m 1 '^%Error: ID' $(VERIFY)/revision-bench/run.log; \
		echo "revision-bench-fails: the bench refused the inverted release, as it must"; \
	else \
		tail -20 $(VERIFY)/revision-bench/build.log $(VERIFY)/revision-bench/run.log; \
		echo "revision-bench-fails: the run failed, but not on the release field"; exit 1; \
	fi

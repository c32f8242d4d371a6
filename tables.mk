# ----------------------------------------------------------------
# tables.mk : pin, track and strap tables of the integration notes
# ----------------------------------------------------------------

# The abstract of each design that its tables are read from
TABLE_ABSTRACTS := release/1.7/bunburia_ftl.lef release/1.7/bunburia_ftl8.lef

TABLE_FOLDER := doc/generated
TABLE_CHECK  := $(BUILD)/check/tables
TABLE_DOC    := doc/integration.rst
table_of      = $(TABLE_FOLDER)/pins_$(basename $(notdir $(1))).rst

# check_table LEF,COMMITTED,FOLDER: the table written afresh from LEF
# into FOLDER must equal the committed one.
check_table = python3 scripts/abstract_tables.py $(1) $(3)/$(notdir $(2)) && diff -u $(2) $(3)/$(notdir $(2))

.PHONY: abstract-tables abstract-tables-fails abstract-tables-write

# ================================================================
# Tables
# ================================================================

# The tables are committed, so they are written only when asked for.
abstract-tables-write:
	@test -n "$(strip $(TABLE_ABSTRACTS))" || { echo "FAIL: TABLE_ABSTRACTS names no abstract"; exit 1; }
	@mkdir -p $(TABLE_FOLDER)
	$(foreach lef,$(TABLE_ABSTRACTS),python3 scripts/abstract_tables.py $(lef) $(call table_of,$(lef)) &&) true

# Every committed table must be the one written from its abstract, be
# included in the notes, and no table may be left from another abstract.
abstract-tables:
	@test -n "$(strip $(TABLE_ABSTRACTS))" || { echo "FAIL: TABLE_ABSTRACTS names no abstract"; exit 1; }
	@mkdir -p $(TABLE_CHECK)
	@$(foreach lef,$(TABLE_ABSTRACTS),$(call check_table,$(lef),$(call table_of,$(lef)),$(TABLE_CHECK)) \
		|| { echo "FAIL: $(call table_of,$(lef)) differs from the table of $(lef)"; exit 1; }; \
		grep -q '^\.\. include:: generated/$(notdir $(call table_of,$(lef)))$$' $(TABLE_DOC) \
		|| { echo "FAIL: $(TABLE_DOC) does not include $(call table_of,$(lef))"; exit 1; }; )
	@stale="$(filter-out $(foreach lef,$(TABLE_ABSTRACTS),$(call table_of,$(lef))),$(wildcard $(TABLE_FOLDER)/pins_*.rst))"; \
		test -z "$$stale" || { echo "FAIL: $$stale written from no abstract of TABLE_ABSTRACTS"; exit 1; }
	@echo "PASS: $(foreach lef,$(TABLE_ABSTRACTS),$(call table_of,$(lef))) equal to the tables of their abstracts"

# ================================================================
# Refusals
# ================================================================

TABLE_DAMAGE    := $(TABLE_CHECK)/damaged
TABLE_LEF       := $(firstword $(TABLE_ABSTRACTS))
TABLE_COMMITTED := $(call table_of,$(TABLE_LEF))
TABLE_COUNT_ROW := ^[-+] +- [0-9,]+$$

# refuse_table LEF,COMMITTED,CASE,PATTERN,DAMAGE: the check must fail
# on LEF against COMMITTED, with a line that matches PATTERN.
define refuse_table
	@mkdir -p $(TABLE_DAMAGE)/$(3)
	@if { $(call check_table,$(1),$(2),$(TABLE_DAMAGE)/$(3)); } > $(TABLE_DAMAGE)/$(3).log 2>&1; then \
		echo "abstract-tables accepted $(5)"; exit 1; \
	elif grep -Eq '$(4)' $(TABLE_DAMAGE)/$(3).log; then \
		grep -E '$(4)' $(TABLE_DAMAGE)/$(3).log; echo "abstract-tables refused $(5), as it must"; \
	else \
		tail -20 $(TABLE_DAMAGE)/$(3).log; echo "abstract-tables failed on $(5), but not as expected"; exit 1; \
	fi
endef

# Five inputs must be refused: the abstract with its last VDD strap
# removed, the committed table with its track count lowered by one, an
# abstract with a pin of no group, one cut off halfway, and none at all.
abstract-tables-fails:
	@test -n "$(TABLE_LEF)" || { echo "FAIL: TABLE_ABSTRACTS names no abstract"; exit 1; }
	@mkdir -p $(TABLE_DAMAGE)
	awk '$$1 == "PIN" { pin = $$2 } pin == "VDD" && $$1 == "RECT" && !done { done = 1; next } \
		{ print } END { exit !done }' $(TABLE_LEF) > $(TABLE_DAMAGE)/strap.lef
	$(call refuse_table,$(TABLE_DAMAGE)/strap.lef,$(TABLE_COMMITTED),strap,$(TABLE_COUNT_ROW),an abstract with one VDD strap removed)
	awk 'edit { count = $$NF; gsub(",", "", count); $$0 = "     - " (count - 1); edit = 0; done = 1 } \
		/- Reserved tracks left open$$/ { edit = 1 } { print } END { exit !done }' \
		$(TABLE_COMMITTED) > $(TABLE_DAMAGE)/$(notdir $(TABLE_COMMITTED))
	$(call refuse_table,$(TABLE_LEF),$(TABLE_DAMAGE)/$(notdir $(TABLE_COMMITTED)),edited,$(TABLE_COUNT_ROW),a committed table with its track count edited)
	sed 's/^\( *\)\(PIN\|END\) pilot_tlast$$/\1\2 debug_tlast/' $(TABLE_LEF) > $(TABLE_DAMAGE)/stray.lef
	$(call refuse_table,$(TABLE_DAMAGE)/stray.lef,$(TABLE_COMMITTED),stray,^FAIL: .*fit no group \(1\): debug_tlast,an abstract with a pin of no group)
	head -n $$(( $$(wc -l < $(TABLE_LEF)) / 2 )) $(TABLE_LEF) > $(TABLE_DAMAGE)/truncated.lef
	$(call refuse_table,$(TABLE_DAMAGE)/truncated.lef,$(TABLE_COMMITTED),truncated,^FAIL: .*unexpected end of file,an abstract cut off halfway)
	rm -f $(TABLE_DAMAGE)/missing.lef
	$(call refuse_table,$(TABLE_DAMAGE)/missing.lef,$(TABLE_COMMITTED),missing,^FAIL: .*cannot read,a missing abstract)

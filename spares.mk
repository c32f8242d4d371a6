# ----------------------------------------------------------------
# spares.mk : spare cell report, inventory, picture and checks
# ----------------------------------------------------------------

SPARE_CHECK  := $(BUILD)/check/spares
SPARE_REPORT  = LAYOUT_DEF=$(1) openroad -exit -no_init -no_splash scripts/report_spares.tcl
LAYOUT_CHECK  = LAYOUT_DEF=$(1) SCAN_CHAIN_FILE=$(2) \
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_layout.tcl

.PHONY: spares spares-fails spare-inventory picture-spares check-layout-unchained-fails

# ================================================================
# Spare report
# ================================================================

# Count, share of the standard-cell area, whole clusters, revision ties
# and the farthest site from any spare
spares: finish
	@$(call SPARE_REPORT,$(PNR)/6_final.def) > $(PNR)/spares.rpt 2>&1; status=$$?; \
		grep -v -E '^\[INFO|^(read|wrote) ' $(PNR)/spares.rpt; exit $$status

# The last cluster was added for a stretch of row that no other cluster
# reached, so a copy without it must be refused for its reach.
spares-fails: finish
	@mkdir -p $(SPARE_CHECK)
	@cluster=$$(grep -o '^ *- spare_[0-9]*_' $(PNR)/6_final.def | sort -u | tail -1 | tr -dc 0-9); \
	test -n "$$cluster" || { echo "spares-fails: no spare cluster in $(PNR)/6_final.def"; exit 1; }; \
	echo "spares-fails: cluster $$cluster removed"; \
	awk -v prefix="^ *- spare_$${cluster}_" ' \
		FNR == NR { if ($$0 ~ prefix "low_") nets++; else if ($$0 ~ prefix) cells++; next } \
		/^COMPONENTS / { $$2 -= cells } \
		/^NETS / { $$2 -= nets } \
		$$0 ~ prefix { skip = 1 } \
		!skip { print } \
		skip && / ;$$/ { skip = 0 }' \
		$(PNR)/6_final.def $(PNR)/6_final.def > $(SPARE_CHECK)/one_cluster_less.def
	@if $(call SPARE_REPORT,$(SPARE_CHECK)/one_cluster_less.def) > $(SPARE_CHECK)/one_cluster_less.log 2>&1; then \
		echo "spares accepted a layout with a cluster missing"; exit 1; \
	elif grep -q '^FAIL: site at .* from the nearest spare' $(SPARE_CHECK)/one_cluster_less.log; then \
		grep '^FAIL' $(SPARE_CHECK)/one_cluster_less.log; echo "spares refused the layout for its reach, as it must"; \
	else \
		grep -v '^\[INFO' $(SPARE_CHECK)/one_cluster_less.log | tail -20; echo "spares failed, but not on the reach"; exit 1; \
	fi

# ================================================================
# Inventory and picture
# ================================================================

ifeq ($(TOP),bunburia_ftl8)
SPARE_INVENTORY := doc/spare_inventory_ftl8.rst
else
SPARE_INVENTORY := doc/spare_inventory.rst
endif

# Both are committed, so they are written only when asked for.
spare-inventory: finish
	python3 scripts/spare_inventory.py $(PNR)/6_final.def > $(SPARE_INVENTORY)

picture-spares: finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR)/6_final.def PICTURE=doc/layout_spares.png PICTURE_WIDTH=600 \
		openroad -no_splash -gui scripts/picture_spares.tcl > $(PNR)/picture_spares.log 2>&1
	@ls -l doc/layout_spares.png

# ================================================================
# Flops in no chain
# ================================================================

# A copy with one functional flop cut out of its chain, the chain joined
# round it, must be refused for that flop alone.
check-layout-unchained-fails:
	@mkdir -p $(SPARE_CHECK)
	LAYOUT_DEF=$(LAYOUT_DEF) SCAN_CHAIN_FILE=$(PNR)/scan_chains.txt DAMAGED_DEF=$(SPARE_CHECK)/unchained.def \
		DAMAGED_CHAINS=$(SPARE_CHECK)/unchained_chains.txt \
		openroad -exit -no_init -no_splash scripts/unchain_flop.tcl > $(SPARE_CHECK)/unchain.log 2>&1 \
		|| { tail -20 $(SPARE_CHECK)/unchain.log; exit 1; }
	@grep '^unchain_flop' $(SPARE_CHECK)/unchain.log
	@if $(call LAYOUT_CHECK,$(SPARE_CHECK)/unchained.def,$(SPARE_CHECK)/unchained_chains.txt) \
			> $(SPARE_CHECK)/unchained.log 2>&1; then \
		echo "check-layout accepted a flop in no chain"; exit 1; \
	elif grep -q '^FAIL: flop .* is in no chain' $(SPARE_CHECK)/unchained.log \
			&& [ $$(grep -c '^FAIL' $(SPARE_CHECK)/unchained.log) -eq 1 ]; then \
		grep '^FAIL' $(SPARE_CHECK)/unchained.log; echo "check-layout refused the unchained flop, as it must"; \
	else \
		grep '^FAIL' $(SPARE_CHECK)/unchained.log; echo "check-layout failed, but not on the unchained flop alone"; exit 1; \
	fi

# ----------------------------------------------------------------
# start_idle.mk : proof that START never meets a buffered beat
# ----------------------------------------------------------------

START_IDLE_WORK := $(VERIFY)/start-idle
START_IDLE_SBY  := $(CURDIR)/tb/start_idle.sby

.PHONY: start-idle start-idle-fails

# start_idle_copy FOLDER: the proof's files in FOLDER, with the RTL taken
# from the checkout unless FOLDER already holds a damaged copy of a file.
define start_idle_copy
	sed -e 's#^\.\./rtl/\(.*\)$$#$(CURDIR)/rtl/\1#' -e 's#^start_idle_\(.*\)\.sv$$#$(CURDIR)/tb/start_idle_\1.sv#' \
		$(START_IDLE_SBY) > $(1)/start_idle.sby
	for file in $(1)/*.sv; do \
		test -e "$$file" || continue; \
		sed -i "s#^$(CURDIR)/rtl/$$(basename $$file)\$$#$$(basename $$file)#" $(1)/start_idle.sby; \
	done
endef

# ================================================================
# Proof
# ================================================================

# Three proofs and two cover runs must pass. The last step repeats the
# two-lane proof on a copy of front_input.sv whose input_idle has lost its
# skid buffer term, which is the survivor of the mutants check.
start-idle:
	@rm -rf $(START_IDLE_WORK) && mkdir -p $(START_IDLE_WORK)/survivor
	@cd tb && sby -f -j 4 --prefix $(abspath $(START_IDLE_WORK))/run start_idle.sby > $(abspath $(START_IDLE_WORK))/run.log 2>&1 \
		|| { tail -20 $(START_IDLE_WORK)/run.log; echo "start-idle: FAIL"; exit 1; }
	@test $$(grep -c 'DONE (PASS' $(START_IDLE_WORK)/run.log) -eq 5 || { echo "start-idle: not proved"; exit 1; }
	@grep 'DONE (PASS' $(START_IDLE_WORK)/run.log | sed 's/^SBY [0-9:]* //'
	@sed 's/^\( *assign input_idle = framing_idle\) && !head_valid;/\1;/' rtl/front_input.sv \
		> $(START_IDLE_WORK)/survivor/front_input.sv
	@! cmp -s rtl/front_input.sv $(START_IDLE_WORK)/survivor/front_input.sv \
		|| { echo "start-idle: the skid buffer term of input_idle was not found"; exit 1; }
	@$(call start_idle_copy,$(START_IDLE_WORK)/survivor)
	@cd $(START_IDLE_WORK)/survivor && sby -f start_idle.sby lanes2 > run.log 2>&1 \
		|| { tail -20 run.log; echo "start-idle: the survivor changes a START decision"; exit 1; }
	@grep -q 'DONE (PASS' $(START_IDLE_WORK)/survivor/run.log || { echo "start-idle: survivor not proved"; exit 1; }
	@echo "start-idle: the survivor's START is proved the same"
	@echo "start-idle: PASS"

# ================================================================
# Damaged inputs
# ================================================================

# Each damage must fail on its own assertion: an intake that ignores the
# core's ENABLE, writes two cycles apart, and a ring side that sends
# without waiting for the acknowledge.
start-idle-fails:
	@rm -rf $(START_IDLE_WORK)-damaged
	@mkdir -p $(START_IDLE_WORK)-damaged/intake $(START_IDLE_WORK)-damaged/spacing $(START_IDLE_WORK)-damaged/handshake
	sed 's/^\( *assign intake_open  = reset_next_n && config_valid\) && config_enable;/\1;/' rtl/pilot_input.sv \
		> $(START_IDLE_WORK)-damaged/intake/pilot_input.sv
	@! cmp -s rtl/pilot_input.sv $(START_IDLE_WORK)-damaged/intake/pilot_input.sv \
		|| { echo "start-idle-fails: intake_open was not found"; exit 1; }
	sed 's/^\( *assign busy = \)request ^ acknowledge_sync;/\11'"'"'b0;/' rtl/config_channel.sv \
		> $(START_IDLE_WORK)-damaged/handshake/config_channel.sv
	@! cmp -s rtl/config_channel.sv $(START_IDLE_WORK)-damaged/handshake/config_channel.sv \
		|| { echo "start-idle-fails: busy was not found"; exit 1; }
	@$(call start_idle_copy,$(START_IDLE_WORK)-damaged/intake)
	@$(call start_idle_copy,$(START_IDLE_WORK)-damaged/spacing)
	@$(call start_idle_copy,$(START_IDLE_WORK)-damaged/handshake)
	@sed -i 's/-G LANES=2 /-G LANES=2 -G WRITE_SPACE=2 /' $(START_IDLE_WORK)-damaged/spacing/start_idle.sby
	@for damage in intake:lanes2:start_idle_head spacing:lanes2:start_idle_head handshake:channel:write_spacing; do \
		folder=$${damage%%:*}; rest=$${damage#*:}; task=$${rest%%:*}; assertion=$${rest#*:}; \
		cd $(abspath $(START_IDLE_WORK))-damaged/$$folder; \
		if sby -f start_idle.sby $$task > run.log 2>&1; then \
			echo "start-idle-fails: $$folder: the proof passed"; exit 1; \
		elif grep -q "failed assertion start_idle_.*\.$$assertion " run.log; then \
			grep -m 1 'failed assertion' run.log | sed 's/^SBY [0-9:]* //'; \
			echo "start-idle-fails: $$folder: refused, as it must be"; \
		else \
			tail -20 run.log; echo "start-idle-fails: $$folder: the proof failed, but not on $$assertion"; exit 1; \
		fi; \
	done

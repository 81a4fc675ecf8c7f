# Release 2.1 runs against release 2.0 in lockstep, both RTL trees in one
# Verilator model behind d21/tb/spc_lockstep_top.sv, under the locked benches
# of the reference tree and d21/tb/spc_mu_switch_tb.sv, which rewrites mu while
# the chains adapt. The default trees are made first by their own targets.
LOCKSTEP_OLD ?= $(BUILD)/d16/src
LOCKSTEP_NEW ?= $(BUILD)/d21/src
LOCKSTEP_DIR = $(BUILD)/d21/lockstep
LOCKSTEP_JOBS ?= 4
LOCKSTEP_SEED ?= 1
LOCKSTEP_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_MU_SEEDS ?= 1 2 3
LOCKSTEP_PLUSARGS ?=

# a mismatch is an $error, which would stop the run at the first one
LOCKSTEP_ARGS = +verilator+rand+reset+2 +verilator+error+limit+100000000 $(LOCKSTEP_PLUSARGS)

# bench folder, top module, and the bench's file when it is not in the reference tree
define lockstep_build
	rm -f $(LOCKSTEP_DIR)/$(1)/V$(2); \
	$(VERILATOR) --binary --timing -j $(LOCKSTEP_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --timescale 1ns/1ps --top-module $(2) -Mdir $(LOCKSTEP_DIR)/$(1) \
		-f $(LOCKSTEP_DIR)/rtl/rtl.f $(addprefix $(LOCKSTEP_OLD)/tb/,spc_tb_pkg.sv spc_reg_master.sv) \
		$(or $(3),$(LOCKSTEP_OLD)/tb/$(2).sv) \
		> $(LOCKSTEP_DIR)/$(1).log 2>&1 || { echo "lockstep: $(2) does not build"; grep -m10 -A3 Error $(LOCKSTEP_DIR)/$(1).log; true; }
endef

# run lists of the reference tree's own bench.mk
lockstep_list = $$($(MAKE) -s --no-print-directory -f $(LOCKSTEP_OLD)/tb/bench.mk --eval='lockstep-list: ; @echo $$($(1))' lockstep-list)

# A run passes when the bench's last word is BENCH PASS, as tb/bench.mk judges it with the
# lockstep's own lines left out, and the two releases never differed.
define lockstep_verdict
	log=$(LOCKSTEP_DIR)/runs/$$name.log; status=$$(cat $$log.status 2>/dev/null || echo none); \
	own=$$(grep -v 'LOCKSTEP\|^- \|^-Info' $$log 2>/dev/null); \
	summary=$$(grep -m1 '^LOCKSTEP .*compares\|^LOCKSTEP never' $$log 2>/dev/null); \
	bench=failed; \
	if [ "$$status" = 0 ] && [ "$$(echo "$$own" | grep . | tail -1)" = "BENCH PASS" ] \
		&& ! echo "$$own" | grep -q 'BENCH FAIL\|ERROR' && ! echo "$$own" | grep -qi 'assert.*fail'; then \
		bench=passed; \
	fi; \
	if [ $$bench = passed ] && echo "$$summary" | grep -q '^LOCKSTEP 0 mismatches'; then \
		passed=$$((passed + 1)); echo "LOCKSTEP PASS  $$name: $${summary#LOCKSTEP }"; \
	elif [ "$$status" = none ] || [ -z "$$summary" ]; then \
		failed=$$((failed + 1)); echo "LOCKSTEP FAIL  $$name: could not run (exit $$status)"; \
	else \
		failed=$$((failed + 1)); echo "LOCKSTEP FAIL  $$name: $${summary#LOCKSTEP }, bench $$bench"; \
		grep -m1 'LOCKSTEP mismatch' $$log | sed 's/.*LOCKSTEP mismatch/    first mismatch:/'; \
		[ $$bench = passed ] || echo "$$own" | grep -m1 'ERROR\|[Aa]ssert.*[Ff]ail\|BENCH FAIL' | sed 's/^/    bench: /'; \
	fi;
endef

.PHONY: d21-lockstep
d21-lockstep: $(if $(filter $(BUILD)/d16/src,$(LOCKSTEP_OLD)),$(D16_SRC_TARGET)) \
		$(if $(filter $(BUILD)/d21/src,$(LOCKSTEP_NEW)),$(D21_SRC_TARGET))
	@rm -rf $(LOCKSTEP_DIR)/runs && mkdir -p $(LOCKSTEP_DIR)/runs
	python3 d21/scripts/lockstep_rtl.py --old $(LOCKSTEP_OLD) --new $(LOCKSTEP_NEW) \
		--wrapper d21/tb/spc_lockstep_top.sv --out $(LOCKSTEP_DIR)/rtl
	@$(call lockstep_build,tb,spc_tb)
	@$(call lockstep_build,steer,spc_steer_tb)
	@$(call lockstep_build,order,spc_weight_order_tb)
	@$(call lockstep_build,mu,spc_mu_switch_tb,d21/tb/spc_mu_switch_tb.sv)

	@# log name, then the command
	@bench_runs="$(call lockstep_list,BENCH_RUNS)"; steer_runs="$(call lockstep_list,BENCH_STEER_RUNS)"; \
	order_seeds="$(call lockstep_list,BENCH_ORDER_SEEDS)"; \
	[ -n "$$bench_runs" ] && [ -n "$$steer_runs" ] && [ -n "$$order_seeds" ] \
		|| { echo "lockstep: no run lists in $(LOCKSTEP_OLD)/tb/bench.mk"; exit 1; }; \
	for run in $$bench_runs; do \
		[ $$run = reset_random ] && continue; \
		echo "tb_$$run $(LOCKSTEP_DIR)/tb/Vspc_tb $(LOCKSTEP_ARGS) +verilator+seed+$(LOCKSTEP_SEED) +test=$$run +seed=1 +period_ns=1.0"; \
	done > $(LOCKSTEP_DIR)/runs/list; \
	for seed in $(LOCKSTEP_RANDOM_SEEDS); do \
		echo "tb_reset_random_seed$$seed $(LOCKSTEP_DIR)/tb/Vspc_tb $(LOCKSTEP_ARGS) +verilator+seed+$$seed +test=reset_random +seed=$$seed +period_ns=1.0"; \
	done >> $(LOCKSTEP_DIR)/runs/list; \
	echo "tb_sets_steer $(LOCKSTEP_DIR)/tb/Vspc_tb $(LOCKSTEP_ARGS) +verilator+seed+$(LOCKSTEP_SEED) +test=sets +steer +seed=1 +period_ns=1.0" \
		>> $(LOCKSTEP_DIR)/runs/list; \
	for run in $$steer_runs; do \
		echo "steer_$$(echo $$run | tr ',=' '__') $(LOCKSTEP_DIR)/steer/Vspc_steer_tb $(LOCKSTEP_ARGS) +verilator+seed+$(LOCKSTEP_SEED) +$$(echo $$run | sed 's/,/ +/g') +period_ns=1.0"; \
	done >> $(LOCKSTEP_DIR)/runs/list; \
	for seed in $$order_seeds; do \
		echo "order_seed$$seed $(LOCKSTEP_DIR)/order/Vspc_weight_order_tb $(LOCKSTEP_ARGS) +verilator+seed+$$seed +seed=$$seed"; \
	done >> $(LOCKSTEP_DIR)/runs/list; \
	for seed in $(LOCKSTEP_MU_SEEDS); do \
		echo "mu_seed$$seed $(LOCKSTEP_DIR)/mu/Vspc_mu_switch_tb $(LOCKSTEP_ARGS) +verilator+seed+$$seed +seed=$$seed +period_ns=1.0"; \
	done >> $(LOCKSTEP_DIR)/runs/list

	@xargs -P $(LOCKSTEP_JOBS) -L 1 sh -c 'log=$(LOCKSTEP_DIR)/runs/$$0.log; "$$@" > $$log 2>&1; echo $$? > $$log.status' \
		< $(LOCKSTEP_DIR)/runs/list

	@passed=0; failed=0; \
	while read name command; do \
		$(lockstep_verdict) \
	done < $(LOCKSTEP_DIR)/runs/list; \
	echo "LOCKSTEP $$passed passed, $$failed failed, $(LOCKSTEP_OLD) against $(LOCKSTEP_NEW)"; \
	test $$failed -eq 0 && test $$passed -gt 0

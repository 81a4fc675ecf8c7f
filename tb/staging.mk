# staging bench (tb/spc_staging_tb.sv) on the RTL of STAGING_TREE: the main tree by default, or
# a release copy such as build/eco12/src after make eco12-src. The engine and its settings are
# those of tb/bench.mk, and each tree is built in a folder of its own.
STAGING_TREE ?= .
STAGING_RUNS := run_hold receive_reset source restart enable delay_write start_wait start_lost wait_bound \
	pause_keep pause_pass lost_period pauses late_phases
STAGING_TARGETS := $(addprefix bench-staging-,$(subst _,-,$(STAGING_RUNS)))

STAGING_DIR := $(BUILD)/tb/staging$(if $(filter .,$(STAGING_TREE)),,/$(subst /,_,$(STAGING_TREE)))
STAGING_RTL := $(wildcard $(STAGING_TREE)/rtl/*_pkg.sv) \
	$(sort $(filter-out $(STAGING_TREE)/rtl/sram_models/% %_pkg.sv,$(wildcard $(STAGING_TREE)/rtl/*.sv $(STAGING_TREE)/rtl/*/*.sv)))
STAGING_FILES := $(STAGING_RTL) $(STAGING_TREE)/rtl/sram_models/fakeregfile_64x64.sv \
	$(STAGING_TREE)/rtl/sram_models/fakeram7_256x32.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
	tb/spc_tb_pkg.sv tb/spc_reg_master.sv tb/spc_staging_tb.sv
STAGING_BINARY := $(STAGING_DIR)/verilated/Vspc_staging_tb

# the bench reads the chains' ref_waited only in a tree whose chain has the pin
STAGING_DEFINES := $(if $(shell grep -s -l ref_waited $(STAGING_TREE)/rtl/chain/spc_chain.sv),+define+REF_WAITED)

# a tree without the top's RTL is an error, never an empty build
define staging_tree_check
	@test -f $(STAGING_TREE)/rtl/top/spc_top.sv || { echo "bench-staging: no RTL of spc_top in $(STAGING_TREE)"; exit 1; }
	@mkdir -p $(STAGING_DIR)
endef

$(STAGING_DIR)/files.f: $(STAGING_FILES)
	$(staging_tree_check)
	@printf '%s\n' $(STAGING_DEFINES) $(STAGING_FILES) > $@

$(STAGING_BINARY): $(STAGING_FILES)
	$(staging_tree_check)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --timescale 1ns/1ps $(STAGING_DEFINES) \
		--top-module spc_staging_tb -Mdir $(STAGING_DIR)/verilated $(STAGING_FILES) \
		> $(STAGING_DIR)/verilate.log 2>&1 || (grep -m10 -A3 Error $(STAGING_DIR)/verilate.log; exit 1)

ifeq ($(BENCH_ENGINE),sim)
STAGING_NEEDS := $(STAGING_DIR)/files.f
staging_command = $(call SIM_BENCH,$(STAGING_DIR)/files.f,spc_staging_tb) +test=$(1) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)
else
STAGING_NEEDS := $(STAGING_BINARY)
staging_command = $(STAGING_BINARY) +test=$(1) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)
endif

# each run with its verdict and figures, then the count
define staging_runs
	@passed=0; failed=0; \
	for run in $(1); do \
		name=$$run; log=$(STAGING_DIR)/$$run.log; \
		$(call staging_command,$$run) > $$log 2>&1; status=$$?; \
		$(bench_verdict); \
		grep -h '^FIGURE' $$log | sed 's/^FIGURE /      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: bench-staging $(STAGING_TARGETS)
bench-staging: $(STAGING_NEEDS)
	$(call staging_runs,$(STAGING_RUNS))

$(STAGING_TARGETS): bench-staging-%: $(STAGING_NEEDS)
	$(call staging_runs,$(subst -,_,$*))

# wait_bound with the pin read inverted must fail on its bound
.PHONY: bench-staging-wait-bound-inverted
bench-staging-wait-bound-inverted: $(STAGING_NEEDS)
	@log=$(STAGING_DIR)/wait_bound_inverted.log; \
	$(call staging_command,wait_bound) +waited_inverted > $$log 2>&1; \
	if grep -q 'ERROR.*regular slot .* slots after a start that' $$log && grep -q '^BENCH FAIL' $$log; then \
		echo "PASS  inverted reading caught: $$(grep -m1 'ERROR.*regular slot' $$log)"; \
	else \
		echo "FAIL  inverted reading not caught"; exit 1; \
	fi

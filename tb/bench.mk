# testbench runs, in Verilator (default) or in the simulator (BENCH_ENGINE=sim); BENCH_PLUSARGS
# adds plusargs to every run, such as +reset_stages=3 or +verbose
BENCH_ENGINE ?= verilator
BENCH_DIR := $(BUILD)/tb
BENCH_PERIOD := 1.0
BENCH_SEEDS := 1 2 3
BENCH_RUNS := workload spur_100 spur_250 spur_267 spur_400 resets reset_sweep reset_random sets access fifo_edge reference steer
VERILATOR ?= verilator
BENCH_JOBS ?= 3
BENCH_PLUSARGS ?=

BENCH_RTL := $(wildcard rtl/*_pkg.sv) \
	$(sort $(filter-out rtl/sram_models/% %_pkg.sv,$(wildcard rtl/*.sv rtl/*/*.sv)))
BENCH_MODELS := rtl/sram_models/fakeregfile_64x64.sv rtl/sram_models/fakeram7_256x32.sv \
	tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH_TB := tb/spc_tb_pkg.sv tb/spc_reg_master.sv tb/spc_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_TAPS_FILES := $(filter-out rtl/spc_pkg.sv,$(BENCH_RTL)) $(BENCH_MODELS) tb/spc_tb_pkg.sv tb/spc_reg_master.sv tb/spc_taps_tb.sv
BENCH_TAPS_SIZES := 12 16 20

BENCH_BINARY := $(BENCH_DIR)/verilated/Vspc_tb

# a run passes when its last word from the bench is BENCH PASS, with no error or failed assertion
define bench_verdict
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep . | tail -1)" = "BENCH PASS" ] \
		&& ! grep -q 'BENCH FAIL\|ERROR' $$log && ! grep -qi 'assert.*fail' $$log; then \
		passed=$$((passed + 1)); echo "PASS  $$name"; \
	else \
		failed=$$((failed + 1)); echo "FAIL  $$name: $$(grep -m1 -i 'ERROR\|assert.*fail\|BENCH FAIL' $$log)"; \
	fi
endef

$(BENCH_DIR)/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

# the other sizes compile a copy of the RTL package with another TAPS
$(BENCH_DIR)/taps%/spc_pkg.sv: rtl/spc_pkg.sv
	@mkdir -p $(dir $@)
	sed 's/parameter int TAPS = [0-9]*/parameter int TAPS = $*/' $< > $@
	@grep -q 'TAPS = $*;' $@ || (echo "bench-taps: no TAPS in $<"; exit 1)

$(BENCH_DIR)/taps%/files.f: $(BENCH_DIR)/taps%/spc_pkg.sv $(BENCH_TAPS_FILES)
	@printf '%s\n' $(BENCH_DIR)/taps$*/spc_pkg.sv $(BENCH_TAPS_FILES) > $@

# random register values at the start, as in the sign-off runs of the netlists
$(BENCH_BINARY): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --timescale 1ns/1ps \
		--top-module spc_tb -Mdir $(BENCH_DIR)/verilated $(BENCH_FILES) \
		> $(BENCH_DIR)/verilate.log 2>&1 || (grep -m10 -A3 Error $(BENCH_DIR)/verilate.log; exit 1)

ifeq ($(BENCH_ENGINE),sim)
BENCH_NEEDS := $(BENCH_DIR)/files.f
bench_command = $(call SIM_BENCH,$(BENCH_DIR)/files.f,spc_tb) +test=$(1) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)
bench_random_command = $(call SIM_BENCH,$(BENCH_DIR)/files.f,spc_tb) $(call SIM_RANDOM_START,$(2)) \
	+test=$(1) +seed=$(2) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)
else
BENCH_NEEDS := $(BENCH_BINARY)
bench_command = $(BENCH_BINARY) +test=$(1) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)
bench_random_command = $(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$(2) \
	+test=$(1) +seed=$(2) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)
endif

# every run once, then reset_random from further random starts
.PHONY: bench
bench: $(BENCH_NEEDS)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$run; log=$(BENCH_DIR)/$$run.log; \
		$(call bench_command,$$run) > $$log 2>&1; status=$$?; \
		$(bench_verdict); \
	done; \
	for seed in $(BENCH_SEEDS); do \
		name="reset_random seed $$seed"; log=$(BENCH_DIR)/reset_random_$$seed.log; \
		$(call bench_random_command,reset_random,$$seed) > $$log 2>&1; status=$$?; \
		$(bench_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the steering bench: each run is named by its plusargs, with commas between them
BENCH_STEER_RUNS := test=lock,ppm=200 test=lock,ppm=-100 test=past,ppm=800 test=source,ppm=100 \
	test=lost,ppm=-150 test=hold,ppm=100 test=registers,ppm=50
BENCH_STEER_TB := tb/spc_tb_pkg.sv tb/spc_reg_master.sv tb/spc_steer_tb.sv
BENCH_STEER_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_STEER_TB)
BENCH_STEER_BINARY := $(BENCH_DIR)/steer/verilated/Vspc_steer_tb

$(BENCH_DIR)/steer/files.f: $(BENCH_STEER_FILES)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(BENCH_STEER_FILES) > $@

$(BENCH_STEER_BINARY): $(BENCH_STEER_FILES)
	@mkdir -p $(BENCH_DIR)/steer
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --timescale 1ns/1ps \
		--top-module spc_steer_tb -Mdir $(BENCH_DIR)/steer/verilated $(BENCH_STEER_FILES) \
		> $(BENCH_DIR)/steer/verilate.log 2>&1 || (grep -m10 -A3 Error $(BENCH_DIR)/steer/verilate.log; exit 1)

ifeq ($(BENCH_ENGINE),sim)
BENCH_STEER_NEEDS := $(BENCH_DIR)/steer/files.f
bench_steer_command = $(call SIM_BENCH,$(BENCH_DIR)/steer/files.f,spc_steer_tb) $(1) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)
else
BENCH_STEER_NEEDS := $(BENCH_STEER_BINARY)
bench_steer_command = $(BENCH_STEER_BINARY) $(1) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD)
endif

.PHONY: bench-steer
bench-steer: $(BENCH_STEER_NEEDS)
	@passed=0; failed=0; \
	for run in $(BENCH_STEER_RUNS); do \
		name=$$run; log=$(BENCH_DIR)/steer/$$(echo $$run | tr ',=' '__').log; \
		$(call bench_steer_command,+$$(echo $$run | sed 's/,/ +/g')) > $$log 2>&1; status=$$?; \
		$(bench_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the bench's own model against the reference model's vectors in tests/cases
.PHONY: bench-model
bench-model:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' rtl/common/sync_bit.sv rtl/top/ref_gen.sv rtl/top/rate_loop.sv tb/spc_tb_pkg.sv tb/spc_model_tb.sv > $(BENCH_DIR)/model.f
	@passed=0; failed=0; \
	name="model vectors"; log=$(BENCH_DIR)/model.log; \
	$(call SIM_BENCH,$(BENCH_DIR)/model.f,spc_model_tb) > $$log 2>&1; status=$$?; \
	$(bench_verdict); \
	grep compared $$log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every tap's weight through the register port at each accepted size
.PHONY: bench-taps
bench-taps: $(foreach taps,$(BENCH_TAPS_SIZES),$(BENCH_DIR)/taps$(taps)/files.f)
	@passed=0; failed=0; \
	for taps in $(BENCH_TAPS_SIZES); do \
		name="taps$$taps"; log=$(BENCH_DIR)/taps$$taps/run.log; \
		$(call SIM_BENCH,$(BENCH_DIR)/taps$$taps/files.f,spc_taps_tb) > $$log 2>&1; status=$$?; \
		$(bench_verdict); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# four-state run: no control output may be unknown after reset; then the same run with
# unknown resets, which must be caught, to show that the check still bites
.PHONY: four-state
four-state: $(BENCH_DIR)/files.f
	@passed=0; failed=0; \
	name="four-state resets"; log=$(BENCH_DIR)/four_state.log; \
	$(call SIM_BENCH,$(BENCH_DIR)/files.f,spc_tb) +test=resets +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	$(bench_verdict); \
	log=$(BENCH_DIR)/four_state_unknown_reset.log; \
	$(call SIM_BENCH,$(BENCH_DIR)/files.f,spc_tb) +test=resets +x_reset +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q 'control output unknown' $$log; then \
		passed=$$((passed + 1)); echo "PASS  unknown resets caught: $$(grep -m1 'control output unknown' $$log)"; \
	else \
		failed=$$((failed + 1)); echo "FAIL  unknown resets not caught"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

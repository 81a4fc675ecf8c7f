# Release 1.2: the delay-range change, as patches (eco12/*.patch, for
# patch -p1) on the patched copy of release 1.1 ($(ECO_SRC)). The copy is a
# whole project tree, as 1.1's is, with a build folder of its own, and its
# files are renewed only where their content changed.
ECO12_DIR := $(BUILD)/eco12
ECO12_SRC := $(ECO12_DIR)/src
ECO12_BUILD := $(ECO12_DIR)/build
ECO12_PATCHES := $(sort $(wildcard eco12/*.patch))

.PHONY: eco12-src
eco12-src: eco-src
	@rm -rf $(ECO12_DIR)/stage && mkdir -p $(ECO12_DIR)/stage $(ECO12_SRC)
	@cd $(ECO_SRC) && cp -r $(ECO_TREE) $(abspath $(ECO12_DIR))/stage/
	@for p in $(ECO12_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO12_DIR)/stage < $$p || { echo "eco12-src: $$p does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO12_DIR)/stage/ $(ECO12_SRC)/
	@rm -rf $(ECO12_DIR)/stage
	@python3 eco/design_json.py design.json $(ECO12_SRC) > $(ECO12_DIR)/design.json.new
	@cmp -s $(ECO12_DIR)/design.json.new $(ECO12_DIR)/design.json || mv $(ECO12_DIR)/design.json.new $(ECO12_DIR)/design.json
	@rm -f $(ECO12_DIR)/design.json.new
	@echo "eco12-src: $(words $(ECO12_PATCHES)) patches applied in $(ECO12_SRC)"

# benches of the 1.2 copy, built and run in a folder of their own
ECO12_BENCH_BUILD = $(abspath $(ECO12_BUILD))

.PHONY: eco12-bench eco12-bench-steer eco12-bench-model eco12-bench-taps eco12-synth
eco12-bench: eco12-src
	$(MAKE) -C $(ECO12_SRC) bench BUILD=$(ECO12_BENCH_BUILD)

eco12-bench-steer: eco12-src
	$(MAKE) -C $(ECO12_SRC) bench-steer BUILD=$(ECO12_BENCH_BUILD)

eco12-bench-model: eco12-src
	$(MAKE) -C $(ECO12_SRC) bench-model BUILD=$(ECO12_BENCH_BUILD)

eco12-bench-taps: $(ECO12_SRC_TARGET)
	$(MAKE) -C $(ECO12_SRC) bench-taps BUILD=$(ECO12_BENCH_BUILD)

ECO12_SYNTH := $(ECO12_BUILD)/spc_top/synth/synth.v

eco12-synth: eco12-src
	$(MAKE) -C $(ECO12_SRC) --no-print-directory synth-top BUILD=$(abspath $(ECO12_BUILD))

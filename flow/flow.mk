# Layout of the chain partition and the top, from the synthesized netlists
# through global placement. Each stage runs the router in a make of its own
# with DESIGN_NAME set, which switches on that level's settings file.

FLOW_THREADS ?= 8
export FLOW_THREADS

CHAIN_DIR := $(BUILD)/spc_chain
TOP_DIR := $(BUILD)/spc_top
FLOW_SCRIPTS := $(wildcard flow/scripts/*.tcl)

.PHONY: place floorplan-chain place-chain floorplan-top place-top picture
place: place-chain place-top

# one stage: STAGE_SCRIPT run by the router, log and outputs in STAGE_DIR
.PHONY: flow-stage
flow-stage:
	@test -n "$(PNR)" || (echo "flow: PNR is not set (tools/tools.mk)"; exit 1)
	@mkdir -p $(STAGE_DIR)
	@echo "$(DESIGN_NAME): $(notdir $(STAGE_SCRIPT)) in $(STAGE_DIR)"
	@start=$$(date +%s); \
	$(PNR) -exit $(STAGE_SCRIPT) > $(STAGE_DIR)/$(STAGE).log 2>&1; status=$$?; \
	echo "seconds $$(( $$(date +%s) - start ))" > $(STAGE_DIR)/$(STAGE).time; \
	grep -h "^FLOW-FAIL\|^outline\|^scan\|^pins" $(STAGE_DIR)/$(STAGE).log || true; \
	if [ $$status -ne 0 ]; then tail -25 $(STAGE_DIR)/$(STAGE).log; exit 1; fi
	@if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(STAGE_DIR)/$(STAGE).log; then \
		echo "FLOW-FAIL: a constraint matches nothing"; exit 1; fi

define run_stage
	$(MAKE) --no-print-directory DESIGN_NAME=$(1) STAGE=$(2) STAGE_DIR=$(3) \
		FLOORPLAN_DIR=$(dir $(3))floorplan STAGE_SCRIPT=flow/scripts/$(4) flow-stage
endef

# chain
floorplan-chain: $(CHAIN_DIR)/floorplan/floorplan.def
$(CHAIN_DIR)/floorplan/floorplan.def: $(CHAIN_DIR)/synth/synth.v flow/constraints/spc_chain.sdc \
		flow/spc_chain.mk $(FLOW_SCRIPTS)
	$(call run_stage,spc_chain,floorplan,$(CHAIN_DIR)/floorplan,floorplan_chain.tcl)

place-chain: $(CHAIN_DIR)/place/place.def
$(CHAIN_DIR)/place/place.def: $(CHAIN_DIR)/floorplan/floorplan.def
	$(call run_stage,spc_chain,place,$(CHAIN_DIR)/place,place.tcl)
	$(call run_stage,spc_chain,abstract,$(CHAIN_DIR)/place,abstract.tcl)

# top, with the placed chain's abstract and timing model
# Every stage of the top runs on TOP_THREADS, whatever FLOW_THREADS says, and
# notes the checksums of what it read, so that two builds can be compared.
TOP_THREADS := 8
TOP_INPUTS = flow/constraints/spc_top.sdc flow/spc_top.mk

define note_top_inputs
	@{ echo "threads $(TOP_THREADS)"; md5sum $(2); } > $(1)/inputs.txt
endef

floorplan-top: $(TOP_DIR)/floorplan/floorplan.def
$(TOP_DIR)/floorplan/floorplan.def: $(TOP_DIR)/synth/synth.v $(CHAIN_DIR)/place/place.def \
		flow/constraints/spc_top.sdc flow/spc_top.mk $(FLOW_SCRIPTS)
	$(call run_stage,spc_top,floorplan,$(TOP_DIR)/floorplan,floorplan_top.tcl) FLOW_THREADS=$(TOP_THREADS)
	$(call note_top_inputs,$(TOP_DIR)/floorplan,$(TOP_DIR)/synth/synth.v $(CHAIN_DIR)/place/spc_chain.lef $(TOP_INPUTS))

place-top: $(TOP_DIR)/place/place.def
$(TOP_DIR)/place/place.def: $(TOP_DIR)/floorplan/floorplan.def
	$(call run_stage,spc_top,place,$(TOP_DIR)/place,place.tcl) FLOW_THREADS=$(TOP_THREADS)
	$(call note_top_inputs,$(TOP_DIR)/place,$(TOP_DIR)/floorplan/floorplan.def $(CHAIN_DIR)/place/spc_chain.lib $(TOP_INPUTS))

# pictures of both placed levels, in open OpenROAD (the router draws none)
picture: $(CHAIN_DIR)/place/place.def $(TOP_DIR)/place/place.def
	$(MAKE) --no-print-directory DESIGN_NAME=spc_chain PICTURE_DEF=$(CHAIN_DIR)/place/place.def \
		PICTURE_PNG=runs/spc_chain_place.png picture-stage
	$(MAKE) --no-print-directory DESIGN_NAME=spc_top PICTURE_DEF=$(TOP_DIR)/place/place.def \
		PICTURE_PNG=runs/spc_top_place.png picture-stage

.PHONY: picture-stage
picture-stage:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
		> $(dir $(PICTURE_DEF))picture.log 2>&1
	@ls -l $(PICTURE_PNG)

# floorplan and scan targets of both placed levels
.PHONY: check-place
check-place:
	python3 scripts/check_place.py --build $(BUILD)

# shift through every chain of both levels, in the simulator
.PHONY: scan-shift scan-shift-chain scan-shift-top
scan-shift: scan-shift-chain scan-shift-top

scan-shift-chain scan-shift-top: scan-shift-%:
	@test -n "$(SIM)" || (echo "scan-shift: SIM is not set (tools/tools.mk)"; exit 1)
	python3 scripts/scan_shift.py --build $(BUILD) --level spc_$* $(SCAN_SHIFT_ARGS)
	$(SIM) -f $(BUILD)/scan_shift/spc_$*/files.f > $(BUILD)/scan_shift/spc_$*/sim.log 2>&1; status=$$?; \
		grep -h "^PASS\|^FAIL\|passed,\|rror" $(BUILD)/scan_shift/spc_$*/sim.log; \
		grep -q "^[0-9]* passed, 0 failed" $(BUILD)/scan_shift/spc_$*/sim.log && test $$status -eq 0

# Views of both levels for chip integration, from the databases and sign-off
# results that make signoff left in BUILD. Nothing here rebuilds those: a
# missing input stops the target with its name.

.PHONY: handoff handoff-inputs handoff-views handoff-manifest handoff-check handoff-reports

HANDOFF_DIR := $(abspath $(BUILD))/handoff
HANDOFF_TOP := $(HANDOFF_DIR)/spc_top
HANDOFF_CHAIN := $(HANDOFF_DIR)/spc_chain
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 3
HANDOFF_STA ?= sta

# The constraints and measurements are taken from the commit that BUILD was
# made from, not from the working tree, so that the views match what sign-off
# read.
HANDOFF_COMMIT ?= HEAD
handoff_hash = $(shell git rev-parse --short $(HANDOFF_COMMIT))
HANDOFF_SOURCE := $(HANDOFF_DIR)/source
define handoff_sources
	@rm -rf $(HANDOFF_SOURCE); mkdir -p $(HANDOFF_SOURCE)
	@git archive $(HANDOFF_COMMIT) flow/constraints scripts/measure | tar -x -C $(HANDOFF_SOURCE) \
		|| (echo "HANDOFF-FAIL: no constraints at commit $(HANDOFF_COMMIT)"; exit 1)
endef
handoff_corners := slow typical fast

# inputs from the back end and sign-off
HANDOFF_INPUTS := $(BUILD)/spc_top/final/final.odb $(BUILD)/spc_top/final/final.gds \
	$(BUILD)/spc_chain/final/final.odb $(BUILD)/spc_chain/views/spc_chain.gds $(BUILD)/spc_chain/views/spc_chain.lef \
	$(foreach corner,$(handoff_corners),$(BUILD)/spc_chain/views/spc_chain_$(corner).lib) \
	$(foreach level,spc_top spc_chain,$(BUILD)/signoff/$(level)/report.json \
		$(foreach process,SS TT FF,$(BUILD)/signoff/$(level)/parasitics/$(process).spef)) \
	$(foreach mode,func shift,$(foreach process,SS TT FF,$(BUILD)/signoff/spc_top/timing/$(mode)/$(process)/effective.sdc))

handoff:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-manifest
	@$(MAKE) --no-print-directory handoff-check

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		test -f $$file || { echo "HANDOFF-FAIL: $$file is missing (make signoff writes it)"; missing=1; }; \
	done; test $$missing -eq 0

# The views of the top are written from the sign-off constraints less their
# driving cells, in a session a corner. The chain's views are those that the
# top was built and signed off with.
handoff-views: handoff-inputs
	@test -n "$(PNR)" || (echo "HANDOFF-FAIL: PNR is not set (tools/tools.mk)"; exit 1)
	@rm -rf $(HANDOFF_TOP) $(HANDOFF_CHAIN) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_CHAIN) $(HANDOFF_WORK)
	$(handoff_sources)
	@sed '/^ *set_driving_cell /d' $(HANDOFF_SOURCE)/flow/constraints/spc_top.sdc > $(HANDOFF_WORK)/spc_top_views.sdc
	@for corner in $(handoff_corners); do \
		process=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
		echo "spc_top: views at $$corner"; \
		HANDOFF_CORNER=$$corner HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(BUILD)/spc_top/final/final.odb \
		HANDOFF_SDC=$(HANDOFF_WORK)/spc_top_views.sdc HANDOFF_SPEF=$(BUILD)/signoff/spc_top/parasitics/$$process.spef \
		HANDOFF_CHAIN_LIB=$(BUILD)/spc_chain/views/spc_chain_$$corner.lib HANDOFF_OUT=$(HANDOFF_TOP) \
		$(PNR) -exit flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/views_$$corner.log 2>&1 \
			|| { grep -h "HANDOFF-FAIL\|ERROR\|Error" $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
		if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(HANDOFF_WORK)/views_$$corner.log; then \
			echo "HANDOFF-FAIL: a constraint matches nothing"; exit 1; fi; \
		cp $(BUILD)/signoff/spc_top/parasitics/$$process.spef $(HANDOFF_TOP)/spc_top_$$corner.spef; \
		cp $(BUILD)/signoff/spc_chain/parasitics/$$process.spef $(HANDOFF_CHAIN)/spc_chain_$$corner.spef; \
		cp $(BUILD)/spc_chain/views/spc_chain_$$corner.lib $(HANDOFF_CHAIN)/; \
		for mode in func shift; do \
			cp $(BUILD)/signoff/spc_top/timing/$$mode/$$process/effective.sdc $(HANDOFF_TOP)/spc_top_$${mode}_$$corner.sdc; \
		done; \
	done
	@for level in spc_top spc_chain; do \
		HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(BUILD)/$$level/final/final.odb \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/$$level/$$level.v \
		$(PNR) -exit flow/scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist_$$level.log 2>&1 \
			|| { grep -h "HANDOFF-FAIL\|ERROR\|Error" $(HANDOFF_WORK)/netlist_$$level.log; exit 1; }; \
		grep -h "^handoff:" $(HANDOFF_WORK)/netlist_$$level.log; \
	done
	@cp $(BUILD)/spc_top/final/final.gds $(HANDOFF_TOP)/spc_top.gds
	@cp $(BUILD)/spc_chain/views/spc_chain.gds $(BUILD)/spc_chain/views/spc_chain.lef $(HANDOFF_CHAIN)/
	@ls -l $(HANDOFF_TOP) $(HANDOFF_CHAIN)

handoff-manifest:
	$(handoff_sources)
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --build $(BUILD) --commit $(handoff_hash) \
		--sources $(HANDOFF_SOURCE) --out $(HANDOFF_DIR)/manifest.txt

# The top's Liberty of each corner against flat timing of the finished layout
# at its ports, then once against a copy with one arc 50 ps off, which must
# fail. An arc passes within the larger of HANDOFF_BOUND_PS and
# HANDOFF_BOUND_SHARE of the arc (Bampton-SPC specification, Timing
# views). The delays of the view are nominal, so they are compared with the
# OCV derate of the constraints applied, as the chip's timing applies it.
HANDOFF_BOUND_PS ?= 10
HANDOFF_BOUND_SHARE ?= 0.05
HANDOFF_DERATE_EARLY ?= 0.95
HANDOFF_DERATE_LATE ?= 1.05
HANDOFF_LOAD ?= 10
HANDOFF_CHECK := $(HANDOFF_DIR)/check
handoff_judge = tclsh flow/scripts/handoff_liberty_check.tcl $(1) $(2) $(3) \
	$(HANDOFF_BOUND_PS) $(HANDOFF_BOUND_SHARE) $(HANDOFF_DERATE_EARLY) $(HANDOFF_DERATE_LATE)

handoff-check:
	@for file in $(foreach corner,$(handoff_corners),$(HANDOFF_TOP)/spc_top_$(corner).lib $(HANDOFF_TOP)/spc_top_$(corner).spef) \
			$(HANDOFF_TOP)/spc_top.v $(HANDOFF_CHAIN)/spc_chain.v $(HANDOFF_WORK)/spc_top_views.sdc; do \
		test -f $$file || { echo "HANDOFF-FAIL: $$file is missing (make handoff-views)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_CHECK); mkdir -p $(HANDOFF_CHECK)/selftest
	@status=0; for corner in $(handoff_corners); do \
		echo "flat timing of the ports at $$corner"; \
		HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_WORK)/spc_top_views.sdc HANDOFF_LOAD=$(HANDOFF_LOAD) \
		HANDOFF_LIBERTY=$(HANDOFF_TOP)/spc_top_$$corner.lib HANDOFF_FIGURES=$(HANDOFF_CHECK)/ports_$$corner.txt \
		HANDOFF_CHAIN_NETLIST=$(HANDOFF_CHAIN)/spc_chain.v HANDOFF_CHAIN_SPEF=$(HANDOFF_CHAIN)/spc_chain_$$corner.spef \
		HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/spc_top.v HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/spc_top_$$corner.spef \
		$(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_ports.tcl \
			> $(HANDOFF_CHECK)/ports_$$corner.log 2>&1 \
			|| { grep -h "HANDOFF-FAIL\|^Error" $(HANDOFF_CHECK)/ports_$$corner.log; status=1; continue; }; \
		$(call handoff_judge,$(HANDOFF_TOP)/spc_top_$$corner.lib,$(HANDOFF_CHECK)/ports_$$corner.txt,$(HANDOFF_CHECK)/liberty_$$corner.txt) \
			| tee $(HANDOFF_CHECK)/liberty_$$corner.log; \
		grep -q "every arc within" $(HANDOFF_CHECK)/liberty_$$corner.log || status=1; \
	done; \
	echo "self-test: rx_data1[2] setup_rising to rx_fclk1 50 ps off in a copy of the slow view"; \
	tclsh flow/scripts/handoff_damage.tcl $(HANDOFF_TOP)/spc_top_slow.lib $(HANDOFF_CHECK)/selftest/spc_top_slow.lib \
		'rx_data1[2]' rx_fclk1 setup_rising 50 || status=1; \
	if $(call handoff_judge,$(HANDOFF_CHECK)/selftest/spc_top_slow.lib,$(HANDOFF_CHECK)/ports_slow.txt,$(HANDOFF_CHECK)/selftest/liberty_slow.txt) \
			> $(HANDOFF_CHECK)/selftest/liberty_slow.log 2>&1; then \
		echo "self-test: FAILED, the damaged view passed"; status=1; \
	elif grep "^FAIL slow setup_rising rx_data1\[2\] rx_fclk1" $(HANDOFF_CHECK)/selftest/liberty_slow.log; then \
		echo "self-test: the damaged arc was caught"; \
	else \
		echo "self-test: FAILED, the check failed without naming the damaged arc"; \
		cat $(HANDOFF_CHECK)/selftest/liberty_slow.log; status=1; \
	fi; \
	test $$status -eq 0

# The two hand-over reports of the finished layout, into runs/: lanes of
# every partition, and clk_core insertion at the top, by the measurements of
# HANDOFF_COMMIT. The sessions run in the folder of those sources, since they
# read the chain's crossings by a relative path. HANDOFF_RUN names the run
# that made BUILD.
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
handoff_session = (cd $(HANDOFF_SOURCE) && MEASURE_LEVEL=$(2) MEASURE_MODE=func MEASURE_CORNER=$(3) \
	MEASURE_FIGURES=$(HANDOFF_REPORTS)/$(1)-$(2)-$(3).txt \
	CHAIN_NETLIST=$(HANDOFF_CHAIN)/spc_chain.v CHAIN_SPEF=$(HANDOFF_CHAIN)/spc_chain_$(3).spef \
	CHAIN_SDC=flow/constraints/spc_chain.sdc TOP_NETLIST=$(HANDOFF_TOP)/spc_top.v \
	TOP_SPEF=$(HANDOFF_TOP)/spc_top_$(3).spef TOP_SDC=flow/constraints/spc_top.sdc \
	$(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/measure/$(1).tcl \
	> $(HANDOFF_REPORTS)/$(1)-$(2)-$(3).log 2>&1) \
	|| { grep -h "MEASURE-FAIL\|^Error" $(HANDOFF_REPORTS)/$(1)-$(2)-$(3).log; exit 1; }

handoff-reports:
	@test -n "$(HANDOFF_RUN)" || (echo "HANDOFF-FAIL: name the run that made $(BUILD) (HANDOFF_RUN=r17)"; exit 1)
	@for file in $(HANDOFF_TOP)/spc_top.v $(HANDOFF_CHAIN)/spc_chain.v \
			$(foreach corner,slow fast,$(HANDOFF_TOP)/spc_top_$(corner).spef $(HANDOFF_CHAIN)/spc_chain_$(corner).spef); do \
		test -f $$file || { echo "HANDOFF-FAIL: $$file is missing (make handoff-views)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_REPORTS); mkdir -p $(HANDOFF_REPORTS)
	$(handoff_sources)
	@for level in chain flat; do for corner in slow fast; do \
		echo "lanes: $$level at $$corner"; \
		$(call handoff_session,lanes,$$level,$$corner); \
	done; done
	@echo "clock_core: flat at slow"
	@$(call handoff_session,clock_core,flat,slow)
	@status=0; \
	python3 scripts/reports/lanes.py --run $(HANDOFF_RUN) --commit $(handoff_hash) --out runs/handoff_lanes.rst \
		$(foreach level,chain flat,$(foreach corner,slow fast,$(HANDOFF_REPORTS)/lanes-$(level)-$(corner).txt)) \
		|| status=1; \
	python3 scripts/reports/clock.py --run $(HANDOFF_RUN) --commit $(handoff_hash) --srams $$(( $(TAPS) + 1 )) \
		--out runs/handoff_clock.rst $(HANDOFF_REPORTS)/clock_core-flat-slow.txt || status=1; \
	test $$status -eq 0

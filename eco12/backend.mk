# Release 1.2 laid out by the release's own targets, run in the copy with its
# own build folder: the top from synthesis to GDS by the base flow, at the
# outline, pins and floorplan of release 1.0. Its chain is the chain of
# release 1.0, so the copy's build reads the main build's routed chain through
# a link. Every stage runs on ECO12_THREADS.
ECO12_THREADS := 6
# the targets that read the copy make it first, unless make signoff has
ECO12_SRC_TARGET ?= eco12-src
ECO12_CHAIN = $(abspath $(ECO12_BUILD))/spc_chain
ECO12_LAYOUT = $(ECO12_BUILD)/spc_top

# The chain's files are taken as they are behind the link, never remade in
# the copy, whose sources are newer whenever the copy is made afresh.
# The top's clock trees take the bound of tools/backend_top.mk for this top.
ECO12_MAKE = $(MAKE) -C $(ECO12_SRC) --no-print-directory BUILD=$(abspath $(ECO12_BUILD)) \
	FLOW_THREADS=$(ECO12_THREADS) CHAIN_BACKEND_THREADS=$(ECO12_THREADS) TOP_THREADS=$(ECO12_THREADS) \
	TOP_CTS_TOOL_ARGS="$(TOP12_CTS_TOOL_ARGS)" \
	-o $(ECO12_CHAIN)/place/place.def -o $(ECO12_CHAIN)/views/spc_chain.gds

# sources of the chain, which must be the main tree's for its chain to stand in,
# but for the top's own files that eco12/flow.patch changes (its pins)
ECO12_CHAIN_SOURCES := $(wildcard rtl/*.sv) rtl/common rtl/chain flow tools
ECO12_TOP_FILES := $(sort $(notdir $(shell sed -n 's|^diff -ruN a/flow/\([^ ]*\) .*|\1|p' eco12/flow.patch)) pins)

.PHONY: eco12-chain-sources eco12-layouts
eco12-chain-sources:
	@for path in $(ECO12_CHAIN_SOURCES); do \
		diff -rq $(addprefix -x ,$(ECO12_TOP_FILES)) $$path $(ECO12_SRC)/$$path || \
			{ echo "eco12-chain-sources: $(ECO12_SRC)/$$path differs, so $(CHAIN_BUILD) is not the chain of 1.2"; exit 1; }; \
	done
	@echo "eco12-chain-sources: $(ECO12_SRC) has the chain sources of $(CHAIN_BUILD)"

# The clk_core flops of 1.2 are more than the three clk_core chains of the 1.0
# ports hold at the flow's limit of 600, which only a fourth chain and new scan
# ports could meet (signoff/pending, eco12-scan-length). For this top alone the
# limit is 650, which leaves room for a few more registers in its RTL.
ECO12_SCAN_MAX_LENGTH := 650

eco12-layouts: $(ECO12_SRC_TARGET)
	$(MAKE) --no-print-directory backend-chain FLOW_THREADS=$(ECO12_THREADS) CHAIN_BACKEND_THREADS=$(ECO12_THREADS)
	@$(MAKE) --no-print-directory eco12-chain-sources
	@mkdir -p $(ECO12_BUILD)
	@test -L $(ECO12_CHAIN) || test ! -e $(ECO12_CHAIN) || \
		{ echo "eco12-layouts: $(ECO12_CHAIN) is a folder, not a link to $(CHAIN_BUILD)"; exit 1; }
	@ln -sfn $(abspath $(CHAIN_BUILD)) $(ECO12_CHAIN)
	$(ECO12_MAKE) synth-top place-top backend-top SCAN_MAX_LENGTH=$(ECO12_SCAN_MAX_LENGTH)

# The metal-only ECO of release 1.1's routed top, by hand only:
#
#   make eco12-top   $(ECO12_TOP)/final/final.{odb,def,v,spef,gds}
#
# Stages, each in a folder of $(ECO12_TOP) with its log, and each starting
# from the database that the one before saved:
#
#   edit    eco12/scripts/eco12_edit.tcl: the spare gates of the delay-range
#           check wired, clock sinks re-hung on clk_core leaves, the clk_core
#           scan chains balanced, the changed nets' wires taken off and routed
#           globally
#   route   eco12/scripts/eco12_route.tcl: detailed routing of the changed
#           nets
#   hold    eco12/scripts/eco12_hold.tcl: scan inputs short of hold slack
#           delayed by buffered copies or spare inverter pairs, routed again
#   final   flow/scripts/finish_top.tcl, as in the release, then the GDS with
#           the chains merged by flow/scripts/gds_top.py
#
# No stage adds, removes, moves or resizes a cell: the edit stage fails if
# one did.
ECO12_TOP ?= $(BUILD)/eco12/spc_top
ECO12_START := $(ECO_TOP)/final
ECO12_SCRIPTS := eco12/scripts/eco12_lib.tcl eco/scripts/eco_lib.tcl flow/scripts/util.tcl flow/scripts/corners_top.tcl \
	flow/scripts/checks.tcl flow/scripts/clock_top.tcl flow/spc_top.mk flow/constraints/spc_top.sdc

# the largest DELAY that the staging lag leaves room for (Bampton-SPC
# specification, Sizes and margins, Delay range)
ECO12_DELAY_MAX := 989

# Clock sinks change leaves under a guard on the endpoints whose setup or
# hold slack (ps, the flow's extraction) lies under the watch limits: none of
# them may fall under the floors (ps), or under its 1.1 slack where that is
# lower. Scan inputs that the hold stage can delay have a floor of their own.
ECO12_WATCH_SETUP ?= 60
ECO12_WATCH_HOLD ?= 25
ECO12_SETUP_FLOOR ?= -10
ECO12_HOLD_FLOOR ?= 8.5
ECO12_SCAN_FLOOR ?= 2
# launching registers of the worst setup paths by sign-off, whose clocks go
# this much (ps) earlier where the guard allows
ECO12_EARLY_REGISTERS ?= u_rate_loop.correction[0] u_rate_loop.rate[0]
ECO12_EARLY_SHIFT ?= -8
# then sinks of the latest leaf move until none comes later than the cap (ps,
# the flow's estimate), to leaves within reach (um) that drive fewer than
# limit sinks, in at most so many rounds of so many tries each
ECO12_LEAF_CAP ?= 466
ECO12_LEAF_REACH ?= 50
ECO12_LEAF_LIMIT ?= 20
ECO12_CLOCK_ROUNDS ?= 150
ECO12_CLOCK_TRIES ?= 20

define run_eco12_stage
	$(MAKE) --no-print-directory DESIGN_NAME=spc_top STAGE=$(1) STAGE_DIR=$(ECO12_TOP)/$(1) \
		STAGE_SCRIPT=$(2) $(3) \
		EXTRA_LEFS=$(TOP_CHAIN_LEF) CHAIN_LIB_SLOW=$(TOP_CHAIN_SLOW) CHAIN_LIB_FAST=$(TOP_CHAIN_FAST) \
		FLOW_THREADS=$(TOOL_THREADS) flow-stage
	@grep -h "^eco12:\|^route:\|^final:" $(ECO12_TOP)/$(1)/$(1).log || true
	@cat $(ECO12_TOP)/$(1)/$(1).time
endef

# scan inputs with less hold slack than this (ps, fast corner, the flow's
# own extraction) take a buffered copy of their net or a pair of spare
# inverters
ECO12_HOLD_TARGET ?= 10
# from spares at most this far (um) from the register that drives the input,
# or the far reach where that register's output has this much setup slack (ps)
ECO12_HOLD_REACH ?= 20
ECO12_HOLD_FAR_REACH ?= 80
ECO12_HOLD_FREE_SLACK ?= 60
# an input above this slack (ps) takes a buffered copy of its net where the
# design has one, in place of a pair
ECO12_HOLD_COPY_FLOOR ?= -15

.PHONY: eco12-top eco12-edit eco12-route eco12-hold eco12-final
eco12-top: $(ECO12_TOP)/final/final.gds
eco12-edit: $(ECO12_TOP)/edit/edit.odb
eco12-route: $(ECO12_TOP)/route/route.def
eco12-hold: $(ECO12_TOP)/hold/hold.def
eco12-final: $(ECO12_TOP)/final/final.gds

$(ECO12_TOP)/edit/edit.odb: $(ECO12_START)/final.def eco12/scripts/eco12_edit.tcl \
		$(TOP_BUILD)/place/scan_chains.txt $(TOP_CHAIN_VIEWS) $(ECO12_SCRIPTS)
	$(call run_eco12_stage,edit,eco12/scripts/eco12_edit.tcl,INPUT_DB=$(ECO12_START)/final.odb \
		INPUT_SPEF=$(ECO12_START)/final.spef ECO12_DELAY_MAX=$(ECO12_DELAY_MAX) \
		ECO12_SCAN_CHAINS=$(TOP_BUILD)/place/scan_chains.txt \
		ECO12_WATCH_SETUP=$(ECO12_WATCH_SETUP) ECO12_WATCH_HOLD=$(ECO12_WATCH_HOLD) \
		ECO12_SETUP_FLOOR=$(ECO12_SETUP_FLOOR) ECO12_HOLD_FLOOR=$(ECO12_HOLD_FLOOR) ECO12_SCAN_FLOOR=$(ECO12_SCAN_FLOOR) \
		ECO12_EARLY_REGISTERS="$(ECO12_EARLY_REGISTERS)" ECO12_EARLY_SHIFT=$(ECO12_EARLY_SHIFT) \
		ECO12_LEAF_CAP=$(ECO12_LEAF_CAP) ECO12_LEAF_REACH=$(ECO12_LEAF_REACH) ECO12_LEAF_LIMIT=$(ECO12_LEAF_LIMIT) \
		ECO12_CLOCK_ROUNDS=$(ECO12_CLOCK_ROUNDS) ECO12_CLOCK_TRIES=$(ECO12_CLOCK_TRIES) ECO12_HOLD_REACH=$(ECO12_HOLD_REACH) \
		ECO12_HOLD_FAR_REACH=$(ECO12_HOLD_FAR_REACH) ECO12_HOLD_FREE_SLACK=$(ECO12_HOLD_FREE_SLACK))

$(ECO12_TOP)/route/route.def: $(ECO12_TOP)/edit/edit.odb eco12/scripts/eco12_route.tcl
	$(call run_eco12_stage,route,eco12/scripts/eco12_route.tcl,INPUT_DB=$(ECO12_TOP)/edit/edit.odb)

$(ECO12_TOP)/hold/hold.def: $(ECO12_TOP)/route/route.def eco12/scripts/eco12_hold.tcl
	$(call run_eco12_stage,hold,eco12/scripts/eco12_hold.tcl,INPUT_DB=$(ECO12_TOP)/route/route.odb \
		INPUT_SPEF=$(ECO12_TOP)/route/route.spef ECO12_SPARES_USED=$(ECO12_TOP)/edit/spares_used.txt \
		ECO12_HOLD_TARGET=$(ECO12_HOLD_TARGET) ECO12_HOLD_REACH=$(ECO12_HOLD_REACH) \
		ECO12_HOLD_FAR_REACH=$(ECO12_HOLD_FAR_REACH) ECO12_HOLD_FREE_SLACK=$(ECO12_HOLD_FREE_SLACK) \
		ECO12_HOLD_COPY_FLOOR=$(ECO12_HOLD_COPY_FLOOR))

$(ECO12_TOP)/final/final.def: $(ECO12_TOP)/hold/hold.def flow/scripts/finish_top.tcl
	$(call run_eco12_stage,final,flow/scripts/finish_top.tcl,INPUT_DEF=$(ECO12_TOP)/hold/hold.def)

$(ECO12_TOP)/final/final.gds: $(ECO12_TOP)/final/final.def flow/scripts/gds_top.py $(TOP_CHAIN_GDS)
	$(PYTHON_EXE) flow/scripts/gds_top.py --def $(ECO12_TOP)/final/final.def \
		--lef $(TOP_CHAIN_LEF) --gds "$(TOP_CHAIN_GDS)" --out $@ > $(ECO12_TOP)/final/gds.log 2>&1 \
		|| (tail -20 $(ECO12_TOP)/final/gds.log; exit 1)
	@tail -3 $(ECO12_TOP)/final/gds.log

# the re-hung registers into the [frozen] exceptions of the 1.2 configuration
.PHONY: eco12-frozen
eco12-frozen: $(ECO12_TOP)/edit/edit.odb
	python3 eco12/scripts/frozen_rehung.py $(ECO12_TOP)/edit/rehung.txt signoff/spc_top_eco12.toml
	@git diff --quiet signoff/spc_top_eco12.toml || \
		{ echo "eco12-frozen: the re-hung registers differ from signoff/spc_top_eco12.toml (renewed; commit it)"; exit 1; }

# Release 1.1: the held-frequency change as an ECO on the released routed top.
#
#   make eco-synth   the patched RTL (make eco-src) synthesized by the
#                    project's own target, run inside the copy:
#                    $(ECO_BUILD)/spc_top/synth/synth.v
#   make eco-top     the changed cones copied into the released layout
#                    ($(BUILD)/spc_top/final), placed, routed and finished:
#                    $(ECO_TOP)/final/final.{odb,def,v,spef,gds}
#
# Stages, each in a folder of $(ECO_TOP) with its log, and each starting from
# the database that the one before saved:
#
#   cones   eco/scripts/cones.py: the cones of 1.0 and 1.1 compared, the
#           changed ones proved against the layout, the patch (patch.txt)
#   edit    eco/scripts/eco_edit.tcl: the patch applied, new cells placed
#           with the released ones locked, scan and clock joined, timing of
#           the new cells repaired, spare cells placed (spares.txt),
#           changed nets routed globally (edit.odb)
#   route   eco/scripts/eco_route.tcl: detailed routing, fill (route.odb)
#   repair  eco/scripts/eco_repair.tcl: up to ECO_REPAIR_ROUNDS rounds of
#           repair of the new cells on the extracted wires, each routed again
#           and taken back if it made timing worse or gained nothing
#           (repair.odb)
#   final   flow/scripts/finish_top.tcl, as in the release, then the GDS
#           with the chains merged by flow/scripts/gds_top.py
#
# The released cells that the patch removes are listed in
# $(ECO_TOP)/edit/removed.txt; signoff/spc_top_eco.toml names them under
# [frozen] except, and eco/scripts/frozen_except.py renews that list if the
# patch changes. Every stage is deterministic: the same inputs give the same
# layout. ECO_TOP=FOLDER runs the stages elsewhere, for trials of settings.
# (eco.mk, which names the copy's folders, is read after this file)
ECO_TOP ?= $(BUILD)/eco/spc_top
ECO_SYNTH := $(BUILD)/eco/build/spc_top/synth/synth.v
ECO_RELEASE := $(TOP_BUILD)/final
ECO_SCRIPTS := eco/scripts/eco_lib.tcl flow/scripts/util.tcl flow/scripts/corners_top.tcl \
	flow/scripts/checks.tcl flow/scripts/clock_top.tcl flow/spc_top.mk flow/constraints/spc_top.sdc

# the new registers' clock pins go on clk_core leaves of at most this fanout
# (the released leaves have up to 20; 28 let the new registers share the
# leaves of their partners, with the best slack of the trials), their scan
# enables on scan_en nets of at most this many pins (up to 20 released)
ECO_LEAF_FANOUT ?= 28
ECO_SE_FANOUT ?= 24
# leaves whose clock arrives within this of the registers' mean (ps, slow)
ECO_LEAF_TOLERANCE ?= 25
# leaves farther than this from a new register (um) are not chosen for it
# by their clock path, only as the nearest
ECO_LEAF_REACH ?= 40
# 1: the new registers keep to one branch of the clock tree (see eco_lib.tcl)
ECO_LEAF_BRANCH ?= 0
# target density of the incremental global placement of the new cells
ECO_PLACE_DENSITY ?= 0.75
# ECO_AREA_PER_PERIOD and ECO_ROUTED_AREA_PER_PERIOD, the price of the
# period in the repair of the new cells, are the router's own (tools/eco.mk)
# most rounds of repair on the routed ECO
ECO_REPAIR_ROUNDS ?= 4
# spare cell groups on a grid of this pitch (um), none within the margin of
# a macro, nor where cells cover more than the density of a square of side
# window (um) about the point
ECO_SPARE_PITCH_X ?= 32
ECO_SPARE_PITCH_Y ?= 16
ECO_SPARE_MARGIN ?= 3
ECO_SPARE_WINDOW ?= 12
ECO_SPARE_DENSITY ?= 0.6

ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_LEFS := $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_PLATFORM)/lef/fakeregfile_64x64.lef $(ASAP7_PLATFORM)/lef/fakeram7_256x32.lef
ECO_FUNCTION_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_220123.lib,$(SYNTH_LIBS))

.PHONY: eco-synth eco-top eco-top-stages eco-cones eco-edit eco-route eco-repair eco-final

# the copy's own synthesis target, with a build folder of its own; the chain
# stays a black box there as in the release
eco-synth: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory synth-top BUILD=$(abspath $(ECO_BUILD))
	@grep -q "u_rate_loop.window_count" $(ECO_SYNTH) || \
		{ echo "eco-synth: $(ECO_SYNTH) lacks the 1.1 registers"; exit 1; }

# The layout stages run in a make of their own, once the copy's synthesis
# has renewed (or kept) its netlist.
eco-top: eco-synth
	$(MAKE) --no-print-directory eco-top-stages

eco-top-stages: $(ECO_TOP)/final/final.gds
eco-cones: $(ECO_TOP)/cones/patch.txt
eco-edit: $(ECO_TOP)/edit/edit.odb
eco-route: $(ECO_TOP)/route/route.def
eco-repair: $(ECO_TOP)/repair/repair.def
eco-final: $(ECO_TOP)/final/final.gds

# The release's final.odb and final.v come with its final.def, which has the
# rule; the scan chains with the placement.
$(ECO_TOP)/cones/patch.txt: $(ECO_SYNTH) $(TOP_BUILD)/synth/synth.v $(ECO_RELEASE)/final.def \
		eco/scripts/cones.py eco/scripts/netlist.py
	@mkdir -p $(dir $@)
	python3 eco/scripts/cones.py --old $(TOP_BUILD)/synth/synth.v --new $(ECO_SYNTH) \
		--layout $(ECO_RELEASE)/final.v --lef $(ECO_LEFS) $(TOP_CHAIN_LEF) --lib $(ECO_FUNCTION_LIBS) \
		--out $(dir $@) > $(dir $@)cones.log 2>&1 || (tail -20 $(dir $@)cones.log; exit 1)
	@cat $(dir $@)cones.txt

define run_eco_stage
	$(MAKE) --no-print-directory DESIGN_NAME=spc_top STAGE=$(1) STAGE_DIR=$(ECO_TOP)/$(1) \
		STAGE_SCRIPT=$(2) $(3) \
		EXTRA_LEFS=$(TOP_CHAIN_LEF) CHAIN_LIB_SLOW=$(TOP_CHAIN_SLOW) CHAIN_LIB_FAST=$(TOP_CHAIN_FAST) \
		FLOW_THREADS=$(TOOL_THREADS) flow-stage
	@grep -h "^eco:\|^route:\|^final:" $(ECO_TOP)/$(1)/$(1).log | grep -v "^eco: clock leaf" || true
	@cat $(ECO_TOP)/$(1)/$(1).time
endef

$(ECO_TOP)/edit/edit.odb: $(ECO_TOP)/cones/patch.txt $(ECO_RELEASE)/final.def $(TOP_BUILD)/place/place.def $(TOP_CHAIN_VIEWS) \
		eco/scripts/eco_edit.tcl eco/scripts/spef_filter.py $(ECO_SCRIPTS)
	$(call run_eco_stage,edit,eco/scripts/eco_edit.tcl,ECO_START=$(ECO_RELEASE)/final.odb \
		ECO_PATCH=$(ECO_TOP)/cones/patch.txt ECO_SCAN_CHAINS=$(TOP_BUILD)/place/scan_chains.txt \
		ECO_LEAF_FANOUT=$(ECO_LEAF_FANOUT) ECO_SE_FANOUT=$(ECO_SE_FANOUT) \
		ECO_LEAF_TOLERANCE=$(ECO_LEAF_TOLERANCE) ECO_LEAF_REACH=$(ECO_LEAF_REACH) ECO_LEAF_BRANCH=$(ECO_LEAF_BRANCH) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) \
		ECO_SPARE_PITCH_X=$(ECO_SPARE_PITCH_X) ECO_SPARE_PITCH_Y=$(ECO_SPARE_PITCH_Y) ECO_SPARE_MARGIN=$(ECO_SPARE_MARGIN) \
		ECO_SPARE_WINDOW=$(ECO_SPARE_WINDOW) ECO_SPARE_DENSITY=$(ECO_SPARE_DENSITY) \
		ECO_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD))

$(ECO_TOP)/route/route.def: $(ECO_TOP)/edit/edit.odb eco/scripts/eco_route.tcl
	$(call run_eco_stage,route,eco/scripts/eco_route.tcl,INPUT_DB=$(ECO_TOP)/edit/edit.odb)

$(ECO_TOP)/repair/repair.def: $(ECO_TOP)/route/route.def eco/scripts/eco_repair.tcl
	$(call run_eco_stage,repair,eco/scripts/eco_repair.tcl,INPUT_DB=$(ECO_TOP)/route/route.odb \
		ECO_RELEASED=$(ECO_TOP)/edit/released_cells.txt ECO_REMOVED=$(ECO_TOP)/edit/removed.txt \
		ECO_AREA_PER_PERIOD=$(ECO_ROUTED_AREA_PER_PERIOD) \
		ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS))

# the release's finish script, on the routed ECO
$(ECO_TOP)/final/final.def: $(ECO_TOP)/repair/repair.def flow/scripts/finish_top.tcl
	$(call run_eco_stage,final,flow/scripts/finish_top.tcl,INPUT_DEF=$(ECO_TOP)/repair/repair.def)

$(ECO_TOP)/final/final.gds: $(ECO_TOP)/final/final.def flow/scripts/gds_top.py $(TOP_CHAIN_GDS)
	$(PYTHON_EXE) flow/scripts/gds_top.py --def $(ECO_TOP)/final/final.def \
		--lef $(TOP_CHAIN_LEF) --gds "$(TOP_CHAIN_GDS)" --out $@ > $(ECO_TOP)/final/gds.log 2>&1 \
		|| (tail -20 $(ECO_TOP)/final/gds.log; exit 1)
	@tail -3 $(ECO_TOP)/final/gds.log

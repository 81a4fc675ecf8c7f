# The top from placement to a routed GDS with the chains merged, and its
# sign-off. The chain's routed views are used once they exist, else the placed
# chain's abstract and timing view stand in at both corners and the chain has
# no layout in the GDS.

TOP_BUILD := $(BUILD)/spc_top
CHAIN_BUILD := $(BUILD)/spc_chain
CHAIN_VIEWS := $(CHAIN_BUILD)/views
ifneq ($(wildcard $(CHAIN_VIEWS)/spc_chain_slow.lib),)
TOP_CHAIN_LEF := $(CHAIN_VIEWS)/spc_chain.lef
TOP_CHAIN_GDS := $(CHAIN_VIEWS)/spc_chain.gds
TOP_CHAIN_SLOW := $(CHAIN_VIEWS)/spc_chain_slow.lib
TOP_CHAIN_FAST := $(CHAIN_VIEWS)/spc_chain_fast.lib
TOP_CHAIN_TYPICAL := $(CHAIN_VIEWS)/spc_chain_typical.lib
else
TOP_CHAIN_LEF := $(CHAIN_BUILD)/place/spc_chain.lef
TOP_CHAIN_GDS :=
TOP_CHAIN_SLOW := $(CHAIN_BUILD)/place/spc_chain.lib
TOP_CHAIN_FAST := $(CHAIN_BUILD)/place/spc_chain.lib
TOP_CHAIN_TYPICAL := $(CHAIN_BUILD)/place/spc_chain.lib
endif
TOP_CHAIN_VIEWS := $(TOP_CHAIN_LEF) $(TOP_CHAIN_SLOW) $(TOP_CHAIN_FAST)

TOP_BACKEND_SCRIPTS := flow/scripts/corners_top.tcl flow/scripts/clock_top.tcl flow/scripts/util.tcl \
	flow/scripts/pdn_top.tcl flow/scripts/pdn_straps_top.tcl \
	flow/scripts/setup.tcl flow/scripts/checks.tcl flow/spc_top.mk

.PHONY: backend-top cts-top route-top eco-top final-top signoff-top picture-top picture-readme flat-top

backend-top: final-top

# The constraints must be those that the floorplan was made with, since the
# netlist and the placement follow them.
define run_top_stage
	@floorplan=$$(sed -n 's| *flow/constraints/spc_top.sdc$$||p' $(TOP_BUILD)/floorplan/inputs.txt 2>/dev/null); \
	test "$$floorplan" = "$$(md5sum < flow/constraints/spc_top.sdc | cut -d' ' -f1)" || \
		{ echo "FLOW-FAIL: flow/constraints/spc_top.sdc is not the one of $(TOP_BUILD)/floorplan; make floorplan-top again"; exit 1; }
	$(MAKE) --no-print-directory DESIGN_NAME=spc_top STAGE=$(1) STAGE_DIR=$(TOP_BUILD)/$(1) \
		PLACE_DIR=$(TOP_BUILD)/place INPUT_DEF=$(3) STAGE_SCRIPT=flow/scripts/$(2) \
		EXTRA_LEFS=$(TOP_CHAIN_LEF) CHAIN_LIB_SLOW=$(TOP_CHAIN_SLOW) CHAIN_LIB_FAST=$(TOP_CHAIN_FAST) \
		FLOW_THREADS=$(TOP_THREADS) flow-stage
	$(call note_top_inputs,$(TOP_BUILD)/$(1),$(3) $(TOP_CHAIN_VIEWS) $(TOP_INPUTS))
	@grep -h "^clock:\|^grid:\|^route:\|^final:\|^eco:" $(TOP_BUILD)/$(1)/$(1).log || true
	@cat $(TOP_BUILD)/$(1)/$(1).time
endef

# detailed placement, clock trees, repair at both corners
cts-top: $(TOP_BUILD)/cts/cts.def
$(TOP_BUILD)/cts/cts.def: $(TOP_BUILD)/place/place.def $(TOP_CHAIN_VIEWS) flow/scripts/cts_top.tcl \
		$(TOP_BACKEND_SCRIPTS) flow/constraints/spc_top.sdc $(wildcard tools/backend_top.mk)
	$(call run_top_stage,cts,cts_top.tcl,$(TOP_BUILD)/place/place.def)

# global and detailed route, fill
route-top: $(TOP_BUILD)/route/route.def
$(TOP_BUILD)/route/route.def: $(TOP_BUILD)/cts/cts.def flow/scripts/route_top.tcl
	$(call run_top_stage,route,route_top.tcl,$(TOP_BUILD)/cts/cts.def)

# repair of the last violations on the routed database
eco-top: $(TOP_BUILD)/eco/eco.def
$(TOP_BUILD)/eco/eco.def: $(TOP_BUILD)/route/route.def flow/scripts/eco_top.tcl
	$(call run_top_stage,eco,eco_top.tcl,$(TOP_BUILD)/route/route.def)

# final database, netlist and DEF, then the GDS with every layout merged
final-top: $(TOP_BUILD)/final/final.gds
$(TOP_BUILD)/final/final.def: $(TOP_BUILD)/eco/eco.def flow/scripts/finish_top.tcl
	$(call run_top_stage,final,finish_top.tcl,$(TOP_BUILD)/eco/eco.def)

$(TOP_BUILD)/final/final.gds: $(TOP_BUILD)/final/final.def flow/scripts/gds_top.py $(TOP_CHAIN_GDS)
	$(PYTHON_EXE) flow/scripts/gds_top.py --def $(TOP_BUILD)/final/final.def \
		--lef $(TOP_CHAIN_LEF) --gds "$(TOP_CHAIN_GDS)" --out $@ > $(TOP_BUILD)/final/gds.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/final/gds.log; exit 1)
	@tail -3 $(TOP_BUILD)/final/gds.log

# sign-off without drc and the bench; the views are those that the layout used
TOP_SIGNOFF_ONLY ?= timing,layout,logic
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/spc_top_backend
signoff-top: $(TOP_BUILD)/final/final.gds
	$(SIGNOFF) run signoff/spc_top.toml -j $(FLOW_THREADS) --only $(TOP_SIGNOFF_ONLY) --out $(TOP_SIGNOFF_OUT) \
		-D chain_lef=$(TOP_CHAIN_LEF) -D chain_gds=$(or $(TOP_CHAIN_GDS),$(CHAIN_VIEWS)/spc_chain.gds) \
		-D chain_slow=$(TOP_CHAIN_SLOW) -D chain_typical=$(TOP_CHAIN_TYPICAL) -D chain_fast=$(TOP_CHAIN_FAST)

# pictures of the latest stage of both levels
TOP_PICTURE_STAGE ?= final
CHAIN_PICTURE_DEF ?= $(lastword $(wildcard $(CHAIN_BUILD)/place/place.def $(CHAIN_BUILD)/final/final.def))
picture-top:
	$(MAKE) --no-print-directory DESIGN_NAME=spc_top PICTURE_DEF=$(TOP_BUILD)/$(TOP_PICTURE_STAGE)/$(TOP_PICTURE_STAGE).def \
		EXTRA_LEFS=$(TOP_CHAIN_LEF) PICTURE_PNG=runs/spc_top_$(TOP_PICTURE_STAGE).png picture-stage
	$(MAKE) --no-print-directory DESIGN_NAME=spc_chain PICTURE_DEF=$(CHAIN_PICTURE_DEF) \
		PICTURE_PNG=runs/spc_chain_$(basename $(notdir $(CHAIN_PICTURE_DEF))).png picture-stage

# the small picture of the finished top that the README shows
picture-readme:
	$(MAKE) --no-print-directory DESIGN_NAME=spc_top PICTURE_DEF=$(TOP_BUILD)/final/final.def \
		EXTRA_LEFS=$(TOP_CHAIN_LEF) PICTURE_WIDTH=720 PICTURE_PNG=runs/spc_top_small.png picture-stage

# clk_core arrivals at every flop and SRAM of both levels, flat, at the slow
# corner, from the routed netlists and parasitics of the top and the chain
flat-top: $(TOP_BUILD)/final/final.def
	CHAIN_NETLIST=$(CHAIN_BUILD)/final/final.v CHAIN_SPEF=$(CHAIN_BUILD)/final/final.spef \
	TOP_NETLIST=$(TOP_BUILD)/final/final.v TOP_SPEF=$(TOP_BUILD)/final/final.spef \
	FLAT_REPORT=$(TOP_BUILD)/final/flat_clock.txt \
	sta -no_splash -exit flow/scripts/flat_clock_top.tcl > $(TOP_BUILD)/final/flat_clock.log 2>&1 \
		|| (tail -5 $(TOP_BUILD)/final/flat_clock.log; exit 1)
	@cat $(TOP_BUILD)/final/flat_clock.txt

# power of a release's routed levels from a gate-level run of both netlists
# SIM_POWER, SIM_POWER_GATES and sim_power_activity come from tools/

.PHONY: power-steer

POWER_RELEASE ?= 16
POWER_RUN ?= steer
POWER_DIR ?= $(BUILD)/d$(POWER_RELEASE)
POWER_SRC ?= $(POWER_DIR)/src
POWER_LAYOUTS ?= $(POWER_DIR)/build
POWER_SIGNOFF_TOP ?= $(BUILD)/signoff/spc_top$(POWER_RELEASE)
POWER_SIGNOFF_CHAIN ?= $(BUILD)/signoff/spc_chain$(POWER_RELEASE)
POWER_OUT ?= $(BUILD)/power_steer/d$(POWER_RELEASE)-$(POWER_RUN)
POWER_THREADS ?= 3
POWER_JOBS ?= 3

# layouts, parasitics and constraints
POWER_TOP_NETLIST ?= $(POWER_LAYOUTS)/spc_top/final/final.v
POWER_CHAIN_NETLIST ?= $(POWER_LAYOUTS)/spc_chain/final/final.v
POWER_TOP_DEF ?= $(POWER_LAYOUTS)/spc_top/final/final.def
POWER_CHAIN_DEF ?= $(POWER_LAYOUTS)/spc_chain/final/final.def
POWER_CHAIN_LEF ?= $(POWER_LAYOUTS)/spc_chain/views/spc_chain.lef
POWER_CHAIN_LIB ?= $(POWER_LAYOUTS)/spc_chain/views/spc_chain_typical.lib
POWER_TOP_SPEF ?= $(POWER_SIGNOFF_TOP)/parasitics/TT.spef
POWER_CHAIN_SPEF ?= $(POWER_SIGNOFF_CHAIN)/parasitics/TT.spef
POWER_TOP_SDC ?= $(POWER_SRC)/flow/constraints/spc_top.sdc
POWER_CHAIN_SDC ?= $(POWER_SRC)/flow/constraints/spc_chain.sdc
POWER_LIMITS ?= signoff/spc_top.limits.toml

# bench and window
# The steering bench locks by about 28.2 us at +200 ppm and stays locked for
# 62 us, so the window lies inside its locked part.
POWER_WINDOW_NS := 21403.5
ifeq ($(POWER_RUN),workload)
POWER_BENCH ?= spc_tb
POWER_PLUSARGS ?= +test=workload
POWER_FROM_NS ?= 0
POWER_TO_NS ?=
POWER_CHECK ?= --signoff-top $(POWER_SIGNOFF_TOP) --signoff-chain $(POWER_SIGNOFF_CHAIN)
else
POWER_BENCH ?= spc_steer_tb
POWER_PLUSARGS ?= +test=lock +ppm=200
POWER_FROM_NS ?= 29000
POWER_TO_NS ?= $(shell awk 'BEGIN { print $(POWER_FROM_NS) + $(POWER_WINDOW_NS) }')
POWER_CHECK ?=
endif
POWER_RUN_CHECK := --window-ns $(POWER_WINDOW_NS) --from-ns $(POWER_FROM_NS) \
	$(if $(POWER_TO_NS),--cut) $(if $(filter spc_steer_tb,$(POWER_BENCH)),--lock)

POWER_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
POWER_OPENROAD ?= openroad -no_init -no_splash -threads 1 -exit

# one OpenROAD session in the background: script, output name, then the
# environment of the level
power_session = { env POWER_OUT=$(POWER_OUT)/$(2) $(3) $(POWER_OPENROAD) scripts/power_steer/$(1).tcl \
	> $(POWER_OUT)/$(2).log 2>&1 || { grep -h "POWER-FAIL\|^Error" $(POWER_OUT)/$(2).log; \
	echo "$(2): session failed, see $(POWER_OUT)/$(2).log"; false; }; } &
power_top_env = POWER_DEF=$(POWER_TOP_DEF) POWER_LEFS=$(POWER_CHAIN_LEF) POWER_LIBS=$(POWER_CHAIN_LIB)
power_chain_env = POWER_DEF=$(POWER_CHAIN_DEF)

# the sessions run as background jobs, which the recipe throttles in bash
power-steer: SHELL := /bin/bash

power-steer:
	@test -n "$(SIM_POWER)" || { echo "POWER-FAIL: the simulator's power options (SIM_POWER) are not set"; exit 1; }
	@for file in $(POWER_TOP_NETLIST) $(POWER_CHAIN_NETLIST) $(POWER_TOP_DEF) $(POWER_CHAIN_DEF) \
		$(POWER_CHAIN_LEF) $(POWER_CHAIN_LIB) $(POWER_TOP_SPEF) $(POWER_CHAIN_SPEF) \
		$(POWER_TOP_SDC) $(POWER_CHAIN_SDC) $(POWER_SRC)/tb/$(POWER_BENCH).sv; do \
		test -f $$file || { echo "POWER-FAIL: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)/cells

# cell models: the kit's RVT models, and copies renamed for LVT and SLVT
# without the primitives that they share
	@for model in $(POWER_KIT_MODELS); do \
		name=$$(basename $$model .v); cp $$model $(POWER_OUT)/cells/$$name.v; \
		for vt in L SL; do \
			awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model \
				| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(POWER_OUT)/cells/$${name}_$$vt.v; \
		done; \
	done

# netlists without fill and tap cells, which have no function
	@for level in top chain; do \
		netlist=$$([ $$level = top ] && echo $(POWER_TOP_NETLIST) || echo $(POWER_CHAIN_NETLIST)); \
		grep -v -E '^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);' $$netlist \
			> $(POWER_OUT)/spc_$$level.v; \
	done
	@printf '%s\n' $(POWER_OUT)/cells/*.v $(POWER_SRC)/rtl/sram_models/fakeregfile_64x64.sv \
		$(POWER_SRC)/rtl/sram_models/fakeram7_256x32.sv $(POWER_OUT)/spc_chain.v $(POWER_OUT)/spc_top.v \
		$(POWER_SRC)/rtl/spc_pkg.sv $(POWER_SRC)/tb/spc_tb_pkg.sv $(POWER_SRC)/tb/spc_reg_master.sv \
		$(POWER_SRC)/tb/$(POWER_BENCH).sv > $(POWER_OUT)/files.f

	@echo "power-steer: $(POWER_BENCH) $(POWER_PLUSARGS) on the routed netlists of $(POWER_LAYOUTS)"
	@start=$$(date +%s); \
	$(SIM_POWER) $(SIM_POWER_GATES) -f $(POWER_OUT)/files.f --top $(POWER_BENCH) \
		$(call sim_power_activity,$(POWER_OUT)/activity.saif,$(POWER_BENCH).dut,$(POWER_FROM_NS),$(POWER_TO_NS)) \
		$(POWER_PLUSARGS) +period_ns=1 > $(POWER_OUT)/sim.log 2>&1; \
	echo "simulation: $$(( $$(date +%s) - start )) s"
	@python3 scripts/power_steer/check_run.py $(POWER_OUT)/sim.log $(POWER_OUT)/activity.saif $(POWER_RUN_CHECK) \
		> $(POWER_OUT)/run.txt; status=$$?; cat $(POWER_OUT)/run.txt; test $$status -eq 0

	@start=$$(date +%s); \
	$(call power_session,ports,top_ports,$(power_top_env) POWER_SDC=$(POWER_TOP_SDC) POWER_SDC_ROOT=$(POWER_SRC)) \
	pids=$$!; \
	$(call power_session,ports,chain_ports,$(power_chain_env) POWER_SDC=$(POWER_CHAIN_SDC) POWER_SDC_ROOT=$(POWER_SRC)) \
	pids="$$pids $$!"; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	echo "loads and drivers: $$(( $$(date +%s) - start )) s"; test $$status -eq 0

	@start=$$(date +%s); status=0; \
	$(call power_session,power,top,$(power_top_env) POWER_SPEF=$(POWER_TOP_SPEF) POWER_PORTS=$(POWER_OUT)/top_ports.sdc \
		POWER_SAIF=$(POWER_OUT)/activity.saif POWER_SCOPE=$(POWER_BENCH)/dut) \
	pids=$$!; \
	for copy in 0 1 2 3; do \
		while [ $$(jobs -pr | wc -l) -ge $(POWER_JOBS) ]; do sleep 1; done; \
		$(call power_session,power,chain$$copy,$(power_chain_env) POWER_SPEF=$(POWER_CHAIN_SPEF) \
			POWER_PORTS=$(POWER_OUT)/chain_ports.sdc POWER_SAIF=$(POWER_OUT)/activity.saif \
			POWER_SCOPE=$(POWER_BENCH)/dut/u_chain$$copy) \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "power: $$(( $$(date +%s) - start )) s"; test $$status -eq 0

	@python3 scripts/power_steer/groups.py --top $(POWER_OUT)/top \
		$(foreach copy,0 1 2 3,--chain $(POWER_OUT)/chain$(copy)) --limits $(POWER_LIMITS) \
		--label "$(POWER_BENCH) $(POWER_PLUSARGS), $(POWER_WINDOW_NS) ns from $(POWER_FROM_NS) ns" \
		$(POWER_CHECK) > $(POWER_OUT)/groups.txt; status=$$?; cat $(POWER_OUT)/groups.txt; test $$status -eq 0

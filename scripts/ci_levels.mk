# Early sign-off of both placed levels of releases 2.0 and 2.1 and of the
# placed top of release 1.2, and the equivalence of each release's placed
# chain netlist with its RTL, for CI. The targets read the copies that
# eco12-src, d16-src and d21-src make, with the sign-off configuration of each
# level.

.PHONY: ci-early-chain16 ci-early-chain21 ci-early-top16 ci-early-top21 \
	ci-equiv-chain16 ci-equiv-chain21 ci-levels-selftest ci-place12 ci-early-top12

# early run on a placed DEF: configuration, DEF, output folder, further options
define early_placed
$(SIGNOFF) run $(1) -j $(TOOL_THREADS) --early $(2) --out $(3) $(4)
endef

# early sign-off
CI_EARLY_OUT := $(BUILD)/ci

# The top takes the placed chain's abstract. In a clean checkout the chain
# has no timing views yet, so paths into and out of the chains are not judged.
ci-early-chain16 ci-early-chain21: ci-early-chain%: d%-src
	$(call early_placed,signoff/spc_chain$*.toml,$(BUILD)/d$*/build/spc_chain/place/place.def,$(CI_EARLY_OUT)/early-chain$*)

ci-early-top16 ci-early-top21: ci-early-top%: d%-src
	$(call early_placed,signoff/spc_top$*.toml,$(BUILD)/d$*/build/spc_top/place/place.def,$(CI_EARLY_OUT)/early-top$*,\
		-D chain_lef=$(BUILD)/d$*/build/spc_chain/place/spc_chain.lef)

# the 1.2 top placed in its copy around the main build's placed chain
ci-place12: eco12-src
	@mkdir -p $(ECO12_BUILD)
	@ln -sfn $(abspath $(CHAIN_BUILD)) $(ECO12_CHAIN)
	$(ECO12_MAKE) synth-top place-top SCAN_MAX_LENGTH=$(ECO12_SCAN_MAX_LENGTH)

ci-early-top12: eco12-src
	$(call early_placed,signoff/spc_top_eco12.toml,$(ECO12_BUILD)/spc_top/place/place.def,$(CI_EARLY_OUT)/early-top12,\
		-D chain_lef=$(BUILD)/spc_chain/place/spc_chain.lef)

# placed chain netlists against the RTL of their copies
ci-equiv-chain16: d16-src
	$(D16_MAKE) equiv-chain EQUIV_CHAIN_NETLIST=$(abspath $(D16_BUILD))/spc_chain/place/netlist.v

ci-equiv-chain21: d21-src
	$(D21_MAKE) equiv-chain EQUIV_CHAIN_NETLIST=$(abspath $(D21_BUILD))/spc_chain/place/netlist.v

# Each kind of step above seen to fail once, on inputs damaged in copies in
# LEVELS_SELFTEST: a constraint of release 2.0's chain and a crossing of
# release 2.1's top named wrongly, and release 2.1's chain RTL changed.
LEVELS_SELFTEST := $(BUILD)/cichecks/levels
LEVELS_SCRATCH = $(abspath $(LEVELS_SELFTEST))/d21

# level, release, constraints as the configuration names them, damaged copy:
# a copy of the configuration that reads the damaged constraints
define damaged_config
	grep -q '"$(3)"' signoff/$(1)$(2).toml
	sed 's|"$(3)"|"$(4)"|' signoff/$(1)$(2).toml > $(LEVELS_SELFTEST)/$(1)$(2)/$(1)$(2).toml
	! cmp -s $(3) $(4)
endef

ci-levels-selftest: d21-src
	rm -rf $(LEVELS_SELFTEST)
	@echo "2.0 chain, rx_rst_n bounded to a reset stage that does not exist: the early run must fail"
	@mkdir -p $(LEVELS_SELFTEST)/spc_chain16
	sed 's/u_rx_reset\.stage\[0\]\*/u_rx_reset.stage[2]*/' $(D16_SRC)/flow/constraints/spc_chain.sdc \
		> $(LEVELS_SELFTEST)/spc_chain16/spc_chain.sdc
	$(call damaged_config,spc_chain,16,build/d16/src/flow/constraints/spc_chain.sdc,$(LEVELS_SELFTEST)/spc_chain16/spc_chain.sdc)
	! $(call early_placed,$(LEVELS_SELFTEST)/spc_chain16/spc_chain16.toml,$(D16_BUILD)/spc_chain/place/place.def,\
		$(LEVELS_SELFTEST)/spc_chain16/early) > $(LEVELS_SELFTEST)/spc_chain16/early.log 2>&1
	grep -m1 "u_rx_reset.stage\[2\]\*' not found" $(LEVELS_SELFTEST)/spc_chain16/early.log

	@echo "2.1 top, request synchronizer of the register port misnamed: the early run must fail"
	@mkdir -p $(LEVELS_SELFTEST)/spc_top21
	sed 's/u_reg_port\.u_request_sync\.stage/u_reg_port.u_request_synch.stage/' $(D21_SRC)/flow/constraints/spc_top.sdc \
		> $(LEVELS_SELFTEST)/spc_top21/spc_top.sdc
	$(call damaged_config,spc_top,21,build/d21/src/flow/constraints/spc_top.sdc,$(LEVELS_SELFTEST)/spc_top21/spc_top.sdc)
	! $(call early_placed,$(LEVELS_SELFTEST)/spc_top21/spc_top21.toml,$(D21_BUILD)/spc_top/place/place.def,\
		$(LEVELS_SELFTEST)/spc_top21/early,-D chain_lef=$(D21_BUILD)/spc_chain/place/spc_chain.lef) \
		> $(LEVELS_SELFTEST)/spc_top21/early.log 2>&1
	grep -m1 "u_request_synch.stage\[0\]\*' not found" $(LEVELS_SELFTEST)/spc_top21/early.log

	@echo "2.1 chain, a copy of its RTL against its placed netlist: equal as it is, unequal with out_valid taken from load"
	@mkdir -p $(LEVELS_SCRATCH)/build/spc_chain
	rsync -r $(D21_SRC)/ $(LEVELS_SCRATCH)/src/
# The copy is not synthesized again (-o): the proof builds its reference from
# the RTL itself and takes only hints from the synthesis folder.
	cp -r $(D21_BUILD)/spc_chain/synth $(LEVELS_SCRATCH)/build/spc_chain/
	$(MAKE) -C $(LEVELS_SCRATCH)/src --no-print-directory BUILD=$(LEVELS_SCRATCH)/build \
		-o $(LEVELS_SCRATCH)/build/spc_chain/synth/synth.v equiv-chain \
		EQUIV_CHAIN_NETLIST=$(abspath $(D21_BUILD))/spc_chain/place/netlist.v > $(LEVELS_SELFTEST)/equiv21_same.log 2>&1 \
		|| (tail -5 $(LEVELS_SELFTEST)/equiv21_same.log; exit 1)
	sed -i 's/out_valid <= valid;/out_valid <= load;/' $(LEVELS_SCRATCH)/src/rtl/chain/canceller.sv
	! cmp -s $(D21_SRC)/rtl/chain/canceller.sv $(LEVELS_SCRATCH)/src/rtl/chain/canceller.sv
	! $(MAKE) -C $(LEVELS_SCRATCH)/src --no-print-directory BUILD=$(LEVELS_SCRATCH)/build \
		-o $(LEVELS_SCRATCH)/build/spc_chain/synth/synth.v equiv-chain \
		EQUIV_CHAIN_NETLIST=$(abspath $(D21_BUILD))/spc_chain/place/netlist.v > $(LEVELS_SELFTEST)/equiv21_changed.log 2>&1
	tail -3 $(LEVELS_SELFTEST)/equiv21_changed.log
	@echo "every damaged input was caught"

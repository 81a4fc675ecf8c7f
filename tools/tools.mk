# tool commands, four threads each
TOOL_THREADS := 4
SYNTH_TOOL := gatesyn
SYNTH := $(SYNTH_TOOL) --threads $(TOOL_THREADS)
PNR := laypnr -threads $(TOOL_THREADS) -no_splash
SIM := poppy sim --threads $(TOOL_THREADS)
EQUIV := eqcheck
SIGNOFF := signoff

# slow-corner libraries, RVT first, SRAM views last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# sources
COMMON_RTL := $(wildcard rtl/*.sv) $(wildcard rtl/common/*.sv)
CHAIN_RTL := $(COMMON_RTL) $(wildcard rtl/chain/*.sv)
TOP_RTL := $(CHAIN_RTL) $(wildcard rtl/top/*.sv)

# synthesis
CHAIN_SYNTH := $(BUILD)/spc_chain/synth
TOP_SYNTH := $(BUILD)/spc_top/synth

define synthesize
	@mkdir -p $(1)
	@echo "synthesis of $(2) at TAPS $(TAPS) in $(1)"
	@SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(6) \
	SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FILES="$(5)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	@grep -h "FLOW-04\|OUT-0" $(1)/synth.log || true
	@cat $(1)/synth_counts.txt
endef

.PHONY: synth synth-chain synth-top
synth: synth-chain synth-top

synth-chain: $(CHAIN_SYNTH)/synth.v
$(CHAIN_SYNTH)/synth.v: $(CHAIN_RTL) flow/constraints/spc_chain.sdc tools/synth.tcl
	$(call synthesize,$(CHAIN_SYNTH),spc_chain,flow/constraints/spc_chain.sdc,,$(CHAIN_RTL))

synth-top: $(TOP_SYNTH)/synth.v
$(TOP_SYNTH)/synth.v: $(TOP_RTL) flow/constraints/spc_top.sdc tools/synth.tcl
	$(call synthesize,$(TOP_SYNTH),spc_top,flow/constraints/spc_top.sdc,spc_chain,$(TOP_RTL),high)

# equivalence of a flow netlist with the RTL, scan_en held at 0 and the scan
# outputs taken off both sides: top, synthesis folder, RTL, netlist, options
# of the reference, job file
# The checker refuses paths through a link, and build/ may be one, so the job
# runs in the real folder behind it.
define equivalence
	@test -f $(4) || (echo "equivalence: $(4) is missing"; exit 1)
	@mkdir -p $(BUILD)/synth
	@set -e; dir=$$(cd $(BUILD)/synth && pwd -P)/equiv-$(1); \
	echo "equivalence of $(4) with the RTL in $$dir"; \
	rm -rf $$dir; mkdir -p $$dir/reference $$dir/netlist; \
	$(SYNTH_TOOL) ref --threads $(TOOL_THREADS) --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		$(5) --remove-port scan_out --findings $$dir/reference/findings.txt \
		-o $$dir/reference/$(1).v $(3) > $$dir/reference.log 2>&1 \
		|| (tail -5 $$dir/reference.log; exit 1); \
	python3 tools/remove_ports.py $(4) $$dir/netlist/$(1).v $(1) scan_out; \
	cp -rL $(2)/stages $$dir/stages; \
	sed -e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'\''$(realpath $(lib))'\'',)|; s|,\]|]|' \
		-e 's|@THREADS@|$(TOOL_THREADS)|' $(6) > $$dir/job.yaml; \
	cd $$dir; status=0; $(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	tail -5 equiv.log; test $$status -eq 0
endef

# the chain's last flow netlist; a routed top, whose chains are black boxes
# compared at their pins, and whose fill and tap cells have no function
EQUIV_CHAIN_NETLIST ?= $(BUILD)/spc_chain/place/netlist.v
EQUIV_TOP_NETLIST ?= $(BUILD)/spc_top/final/final.v

.PHONY: equiv-chain equiv-top
equiv-chain: $(CHAIN_SYNTH)/synth.v
	$(call equivalence,spc_chain,$(CHAIN_SYNTH),$(CHAIN_RTL),$(EQUIV_CHAIN_NETLIST),,tools/equiv_chain.yaml)

equiv-top: $(TOP_SYNTH)/synth.v
	$(call equivalence,spc_top,$(TOP_SYNTH),$(TOP_RTL),$(EQUIV_TOP_NETLIST),--blackbox spc_chain,tools/equiv_top.yaml)

# sign-off of the constraints on the synthesized netlists
.PHONY: early-chain early-top
early-chain: $(CHAIN_SYNTH)/synth.v
	$(SIGNOFF) run signoff/spc_chain.toml -j $(TOOL_THREADS) --early $(CHAIN_SYNTH)/synth.v --out $(BUILD)/synth/early-chain

early-top: $(TOP_SYNTH)/synth.v
	$(SIGNOFF) run signoff/spc_top.toml -j $(TOOL_THREADS) --early $(TOP_SYNTH)/synth.v --out $(BUILD)/synth/early-top

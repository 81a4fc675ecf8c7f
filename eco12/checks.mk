# checks of the 1.2 top beside its sign-off, as for 1.1 (eco/eco.mk): the
# scan shift reads the chains from a tree of their own, with the 1.2 netlist
# and the chain report that the edit stage wrote for the clk_core chains
ECO12_SCAN_TREE = $(ECO12_DIR)/scan_tree
ECO12_HANDOFF_TREE = $(ECO12_DIR)/handoff_tree

.PHONY: eco12-signoff eco12-measure eco12-scan-shift eco12-four-state eco12-equiv eco12-checks eco12-handoff
eco12-signoff:
	$(SIGNOFF) run signoff/spc_top_eco12.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_top_eco12

eco12-measure:
	$(MAKE) --no-print-directory measure MEASURE_TOP_DEF=$(ECO12_TOP)/final/final.def \
		MEASURE_TOP_NETLIST=$(ECO12_TOP)/final/final.v MEASURE_OUT=$(BUILD)/measure/eco12

eco12-scan-shift:
	@rm -rf $(ECO12_SCAN_TREE) && mkdir -p $(ECO12_SCAN_TREE)/spc_top/place
	@ln -s $(abspath $(BUILD)/spc_chain) $(ECO12_SCAN_TREE)/spc_chain
	@cp $(ECO12_TOP)/final/final.v $(ECO12_SCAN_TREE)/spc_top/place/netlist.v
	python3 eco12/scripts/scan_report.py --placed $(TOP_BUILD)/place/scan_chains.txt \
		--edited $(ECO12_TOP)/edit/scan_chains.txt > $(ECO12_SCAN_TREE)/spc_top/place/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift-top BUILD=$(ECO12_SCAN_TREE)

eco12-four-state: eco12-src
	$(MAKE) -C $(ECO12_SRC) --no-print-directory four-state BUILD=$(abspath $(ECO12_BUILD))

# the 1.2 routed netlist against the 1.2 RTL in one step
eco12-equiv: eco12-src
	$(MAKE) -C $(ECO12_SRC) --no-print-directory equiv-top BUILD=$(abspath $(ECO12_BUILD)) \
		EQUIV_TOP_NETLIST=$(abspath $(ECO12_TOP))/final/final.v

# every check of the 1.2 top, each run even when one before failed
eco12-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco12-frozen || status=1; \
	$(MAKE) --no-print-directory eco12-signoff || status=1; \
	$(MAKE) -k --no-print-directory eco12-measure eco12-scan-shift eco12-four-state eco12-equiv || status=1; \
	exit $$status

# Hand-off views of release 1.2 by the release's own targets, on a tree whose
# top is the 1.2 one, with the spare list of 1.1 marking the spares that 1.2
# used
eco12-handoff:
	@rm -rf $(ECO12_HANDOFF_TREE) && mkdir -p $(ECO12_HANDOFF_TREE)/spc_top $(ECO12_HANDOFF_TREE)/signoff
	@ln -s $(abspath $(BUILD))/spc_chain $(ECO12_HANDOFF_TREE)/spc_chain
	@ln -s $(abspath $(ECO12_TOP))/final $(ECO12_HANDOFF_TREE)/spc_top/final
	@ln -s $(abspath $(BUILD))/signoff/spc_chain $(ECO12_HANDOFF_TREE)/signoff/spc_chain
	@ln -s $(abspath $(BUILD))/signoff/spc_top_eco12 $(ECO12_HANDOFF_TREE)/signoff/spc_top
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO12_HANDOFF_TREE)
	python3 eco12/scripts/spare_list.py --spares $(ECO_TOP)/edit/spares.txt \
		--used $(ECO12_TOP)/edit/spares_used.txt $(ECO12_TOP)/hold/spares_used.txt \
		> $(ECO12_HANDOFF_TREE)/handoff/spc_top/spc_top_spares.txt
	@rm -rf $(ECO12_HANDOFF_TREE)/handoff/source && mkdir -p $(ECO12_HANDOFF_TREE)/handoff/source
	@git archive $(HANDOFF_COMMIT) flow/constraints scripts/measure | tar -x -C $(ECO12_HANDOFF_TREE)/handoff/source
	python3 eco12/scripts/handoff_manifest.py --handoff $(ECO12_HANDOFF_TREE)/handoff --build $(ECO12_HANDOFF_TREE) \
		--commit $(handoff_hash) --sources $(ECO12_HANDOFF_TREE)/handoff/source --out $(ECO12_HANDOFF_TREE)/handoff/manifest.txt
	$(MAKE) --no-print-directory handoff-check BUILD=$(ECO12_HANDOFF_TREE)

# Release 1.1: the held-frequency change, as patches (eco/*.patch, for
# patch -p1) on a copy of the released sources in $(ECO_SRC). The copy is a
# whole project tree, so that its own make targets (benches, synthesis) run in
# it with a build folder of their own. Files are renewed only where their
# content changed, so that later stages remake only what a patch touches.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/build
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := Makefile design.json designs rtl tb model tests tools flow scripts signoff

.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_DIR)/stage && mkdir -p $(ECO_DIR)/stage $(ECO_SRC)
	@cp -r $(ECO_TREE) $(ECO_DIR)/stage/
	@for p in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR)/stage < $$p || { echo "eco-src: $$p does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO_DIR)/stage/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/stage
	@python3 eco/design_json.py design.json $(ECO_SRC) > $(ECO_DIR)/design.json.new
	@cmp -s $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json || mv $(ECO_DIR)/design.json.new $(ECO_DIR)/design.json
	@rm -f $(ECO_DIR)/design.json.new
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# checks of the ECO'd top beside its sign-off
# The scan shift simulation reads a level's chains from the placed tree, so it
# runs on a tree of its own: the ECO's netlist with the released chain report,
# in which the chain that took the new flops has its new length.
ECO_SCAN_TREE := $(ECO_DIR)/scan_tree

.PHONY: eco-signoff eco-measure eco-scan-shift eco-four-state eco-equiv eco-checks
eco-signoff:
	$(SIGNOFF) run signoff/spc_top_eco.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_top_eco

eco-measure:
	$(MAKE) --no-print-directory measure MEASURE_TOP_DEF=$(ECO_TOP)/final/final.def \
		MEASURE_TOP_NETLIST=$(ECO_TOP)/final/final.v MEASURE_OUT=$(BUILD)/measure/eco

eco-scan-shift:
	@rm -rf $(ECO_SCAN_TREE) && mkdir -p $(ECO_SCAN_TREE)/spc_top/place
	@ln -s $(abspath $(BUILD)/spc_chain) $(ECO_SCAN_TREE)/spc_chain
	@cp $(ECO_TOP)/final/final.v $(ECO_SCAN_TREE)/spc_top/place/netlist.v
	@set -- $$(head -1 $(ECO_TOP)/edit/scan_chain.txt | tr -d ':'); \
	test "$$1" = chain || { echo "eco-scan-shift: no chain line in $(ECO_TOP)/edit/scan_chain.txt"; exit 1; }; \
	awk -v chain=$$2 -v flops=$$4 '$$1 == "chain" && $$2 == chain { $$4 = flops } { print }' \
		$(TOP_BUILD)/place/scan_chains.txt > $(ECO_SCAN_TREE)/spc_top/place/scan_chains.txt; \
	echo "eco-scan-shift: chain $$2 of $$4 flops"
	$(MAKE) --no-print-directory scan-shift-top BUILD=$(ECO_SCAN_TREE)

eco-four-state: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory four-state BUILD=$(abspath $(ECO_BUILD))

# the ECO's routed netlist against the patched RTL, beside sign-off's proofs
# through the 1.1 synthesis
eco-equiv: eco-src
	$(MAKE) -C $(ECO_SRC) --no-print-directory equiv-top BUILD=$(abspath $(ECO_BUILD)) \
		EQUIV_TOP_NETLIST=$(abspath $(ECO_TOP))/final/final.v

# every check of the ECO'd top, each run even when one before failed
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) -k --no-print-directory eco-measure eco-scan-shift eco-four-state eco-equiv || status=1; \
	exit $$status

# Hand-off views of release 1.1 by the release's own targets, on a tree in
# which the top is the ECO'd one: its final folder and its sign-off folder
# stand where the release's targets read the top's, and the chain's are the
# release's. The views land in $(ECO_HANDOFF_TREE)/handoff.
ECO_HANDOFF_TREE := $(ECO_DIR)/handoff_tree

.PHONY: eco-handoff
eco-handoff:
	@rm -rf $(ECO_HANDOFF_TREE) && mkdir -p $(ECO_HANDOFF_TREE)/spc_top $(ECO_HANDOFF_TREE)/signoff
	@ln -s $(abspath $(BUILD))/spc_chain $(ECO_HANDOFF_TREE)/spc_chain
	@ln -s $(abspath $(ECO_TOP))/final $(ECO_HANDOFF_TREE)/spc_top/final
	@ln -s $(abspath $(BUILD))/signoff/spc_chain $(ECO_HANDOFF_TREE)/signoff/spc_chain
	@ln -s $(abspath $(BUILD))/signoff/spc_top_eco $(ECO_HANDOFF_TREE)/signoff/spc_top
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO_HANDOFF_TREE)
	@cp $(ECO_TOP)/edit/spares.txt $(ECO_HANDOFF_TREE)/handoff/spc_top/spc_top_spares.txt
	@rm -rf $(ECO_HANDOFF_TREE)/handoff/source && mkdir -p $(ECO_HANDOFF_TREE)/handoff/source
	@git archive $(HANDOFF_COMMIT) flow/constraints scripts/measure | tar -x -C $(ECO_HANDOFF_TREE)/handoff/source
	python3 eco/scripts/handoff_manifest.py --handoff $(ECO_HANDOFF_TREE)/handoff --build $(ECO_HANDOFF_TREE) \
		--commit $(handoff_hash) --sources $(ECO_HANDOFF_TREE)/handoff/source --out $(ECO_HANDOFF_TREE)/handoff/manifest.txt
	$(MAKE) --no-print-directory handoff-check BUILD=$(ECO_HANDOFF_TREE)

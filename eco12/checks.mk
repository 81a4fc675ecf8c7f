# Checks of release 1.2 beside its sign-off, each by the release's own target
# run in the copy on the release's build folder, whose chain is the main
# build's (eco12/backend.mk)
.PHONY: eco12-signoff eco12-measure eco12-scan-shift eco12-four-state eco12-equiv eco12-checks eco12-handoff eco12-picture
eco12-signoff:
	$(SIGNOFF) run signoff/spc_top_eco12.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_top_eco12

eco12-measure:
	$(MAKE) --no-print-directory measure MEASURE_TOP_DEF=$(ECO12_LAYOUT)/final/final.def \
		MEASURE_TOP_NETLIST=$(ECO12_LAYOUT)/final/final.v MEASURE_OUT=$(BUILD)/measure/eco12

# both levels' final netlists, the chain's also inside the top
eco12-scan-shift: $(ECO12_SRC_TARGET)
	$(ECO12_MAKE) scan-shift

eco12-four-state: $(ECO12_SRC_TARGET)
	$(ECO12_MAKE) four-state

# the routed netlist against the 1.2 RTL
eco12-equiv: $(ECO12_SRC_TARGET)
	$(ECO12_MAKE) equiv-top EQUIV_TOP_NETLIST=$(abspath $(ECO12_LAYOUT))/final/final.v

# every check of the release, each run even when one before failed
eco12-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco12-signoff || status=1; \
	$(MAKE) -k --no-print-directory eco12-measure eco12-scan-shift eco12-four-state eco12-equiv || status=1; \
	exit $$status

# Hand-off views of release 1.2 by the release's own targets, on a tree whose
# top is the copy's layout and whose chain is the main build's, each with its
# sign-off folder. The base flow places no spare cells, so the views have no
# spare list, and the manifest takes the top's GDS from the copy's build.
ECO12_HANDOFF_TREE = $(ECO12_DIR)/handoff_tree

eco12-handoff:
	@rm -rf $(ECO12_HANDOFF_TREE) && mkdir -p $(ECO12_HANDOFF_TREE)/signoff
	@ln -s $(abspath $(BUILD))/spc_chain $(ECO12_HANDOFF_TREE)/spc_chain
	@ln -s $(abspath $(ECO12_LAYOUT)) $(ECO12_HANDOFF_TREE)/spc_top
	@ln -s $(abspath $(BUILD))/signoff/spc_chain $(ECO12_HANDOFF_TREE)/signoff/spc_chain
	@ln -s $(abspath $(BUILD))/signoff/spc_top_eco12 $(ECO12_HANDOFF_TREE)/signoff/spc_top
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO12_HANDOFF_TREE)
	@rm -rf $(ECO12_HANDOFF_TREE)/handoff/source && mkdir -p $(ECO12_HANDOFF_TREE)/handoff/source
	@git archive $(HANDOFF_COMMIT) flow/constraints scripts/measure | tar -x -C $(ECO12_HANDOFF_TREE)/handoff/source
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import handoff_manifest as manifest; \
		manifest.JUDGED["spc_top/spc_top.gds"] = ("spc_top", "$(ECO12_LAYOUT)/final/final.gds"); \
		sys.exit(manifest.main())' \
		--handoff $(ECO12_HANDOFF_TREE)/handoff --build $(ECO12_HANDOFF_TREE) --commit $(handoff_hash) \
		--sources $(ECO12_HANDOFF_TREE)/handoff/source --out $(ECO12_HANDOFF_TREE)/handoff/manifest.txt
	$(MAKE) --no-print-directory handoff-check BUILD=$(ECO12_HANDOFF_TREE)

# pictures of the 1.2 top, the large one and the README's small one
eco12-picture: $(ECO12_SRC_TARGET)
	$(ECO12_MAKE) picture-stage DESIGN_NAME=spc_top PICTURE_DEF=$(abspath $(ECO12_LAYOUT))/final/final.def \
		EXTRA_LEFS=$(abspath $(CHAIN_BUILD))/views/spc_chain.lef PICTURE_PNG=$(abspath runs)/spc_top_eco12_final.png
	$(ECO12_MAKE) picture-stage DESIGN_NAME=spc_top PICTURE_DEF=$(abspath $(ECO12_LAYOUT))/final/final.def \
		EXTRA_LEFS=$(abspath $(CHAIN_BUILD))/views/spc_chain.lef PICTURE_WIDTH=720 PICTURE_PNG=$(abspath runs)/spc_top_small.png

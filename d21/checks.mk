# Checks of release 2.1 beside its sign-off, each by the release's own target
# run in the copy on the release's build folder
.PHONY: d21-signoff d21-measure d21-check-place d21-scan-shift d21-four-state d21-equiv \
	d21-bench d21-bench-steer d21-bench-model d21-bench-taps d21-bench-order d21-gate-fire \
	d21-staging-fire d21-pins d21-pin-tables d21-pins-place d21-power d21-checks

d21-signoff:
	@status=0; \
	$(SIGNOFF) run signoff/spc_chain21.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_chain21 || status=1; \
	$(SIGNOFF) run signoff/spc_top21.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_top21 || status=1; \
	exit $$status

d21-measure d21-check-place d21-scan-shift d21-four-state d21-bench d21-bench-steer d21-bench-taps \
		d21-bench-order d21-gate-fire: d21-%: $(D21_SRC_TARGET)
	$(D21_MAKE) $*

# the model bench with the clock gates in its file list (tb/model_gated.mk)
d21-bench-model: $(D21_SRC_TARGET)
	$(D21_MAKE) bench-model-gated

# the routed netlists of both levels against the release's RTL
d21-equiv: $(D21_SRC_TARGET)
	$(D21_MAKE) equiv-chain EQUIV_CHAIN_NETLIST=$(abspath $(D21_BUILD))/spc_chain/final/final.v
	$(D21_MAKE) equiv-top EQUIV_TOP_NETLIST=$(abspath $(D21_BUILD))/spc_top/final/final.v

# the staging assertions' forced cases of release 2.0, run unchanged on 2.1
D21_FIRE_BUILD = $(abspath $(D21_DIR))/fire

# the runs of d16/checks.mk, made in this release's copy
d21-staging-fire: D16_MAKE = $(D21_MAKE)

d21-staging-fire: $(D21_SRC_TARGET)
	@rm -rf $(D21_FIRE_BUILD) && mkdir -p $(D21_FIRE_BUILD)
	@passed=0; failed=0; \
	$(call d16_fire_run,$(D21_FIRE_BUILD)/overwrite,tb/spc_delay_force.sv,test=lock$(comma)ppm=200$(comma)force_delay=1012,word_not_overwritten) \
	$(call d16_fire_run,$(D21_FIRE_BUILD)/overwrite,tb/spc_delay_force.sv,test=lock$(comma)ppm=200$(comma)force_delay=989,) \
	$(call d16_fire_run,$(D21_FIRE_BUILD)/lag,tb/spc_lag_force.sv,test=lock$(comma)ppm=200$(comma)force_lag_step=20,staging_lag_bound) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the pins of both levels' abstracts against release 2.0's, layer and shape
d21-pins:
	python3 d21/scripts/compare_pins.py $(D16_BUILD)/spc_chain/views/spc_chain.lef $(D21_BUILD)/spc_chain/views/spc_chain.lef
	python3 d21/scripts/compare_pins.py --def $(D16_BUILD)/spc_top/final/final.def $(D21_BUILD)/spc_top/final/final.def

# the logic power against its aim, and the power tables of both levels
d21-power:
	@status=0; \
	$(MAKE) --no-print-directory power-report POWER_CHAIN=$(BUILD)/signoff/spc_chain21 \
		POWER_TOP=$(BUILD)/signoff/spc_top21 POWER_OUT=$(BUILD)/power21 || status=1; \
	$(MAKE) --no-print-directory power-logic POWER_CHAIN=$(BUILD)/signoff/spc_chain21 \
		POWER_TOP=$(BUILD)/signoff/spc_top21 || status=1; \
	exit $$status

# the pin tables of the flow patch (flow/pins), made again from release
# 2.0's floorplans, must equal those that the layouts were built with
d21-pin-tables: $(D21_SRC_TARGET)
	python3 d21/scripts/pin_table.py $(D16_BUILD)/spc_chain/floorplan/floorplan.def | diff - $(D21_SRC)/flow/pins/spc_chain.pins
	python3 d21/scripts/pin_table.py $(D16_BUILD)/spc_top/floorplan/floorplan.def | diff - $(D21_SRC)/flow/pins/spc_top.pins
	@echo "pin tables: as release 2.0's floorplans"

# the same at placement, where the pins are already final, for CI
d21-pins-place:
	python3 d21/scripts/compare_pins.py $(D16_BUILD)/spc_chain/place/spc_chain.lef $(D21_BUILD)/spc_chain/place/spc_chain.lef
	python3 d21/scripts/compare_pins.py --def $(D16_BUILD)/spc_top/place/place.def $(D21_BUILD)/spc_top/place/place.def

# every check of the release, each run even when one before failed
d21-checks:
	@status=0; \
	$(MAKE) --no-print-directory d21-signoff || status=1; \
	$(MAKE) -k --no-print-directory d21-measure d21-check-place d21-scan-shift d21-four-state d21-equiv \
		d21-bench-taps d21-bench-order d21-staging-fire d21-gate-fire d21-lockstep d21-pins d21-pin-tables d21-power \
		|| status=1; \
	exit $$status

# Hand-off views of release 2.1 by the release's own targets, run in the copy
# on a tree whose levels and sign-off folders are the release's, with the
# spare list of each level and the manifest of the release's files
D21_HANDOFF_TREE = $(D21_DIR)/handoff_tree

.PHONY: d21-handoff d21-picture
d21-handoff: $(D21_SRC_TARGET)
	@rm -rf $(D21_HANDOFF_TREE) && mkdir -p $(D21_HANDOFF_TREE)/signoff
	@for level in spc_chain spc_top; do \
		ln -s $(abspath $(D21_BUILD))/$$level $(D21_HANDOFF_TREE)/$$level; \
		ln -s $(abspath $(BUILD))/signoff/$${level}21 $(D21_HANDOFF_TREE)/signoff/$$level; \
	done
	$(D21_MAKE) handoff-views BUILD=$(abspath $(D21_HANDOFF_TREE)) HANDOFF_COMMIT=tree HANDOFF_HASH=$(handoff_hash)
	@for level in spc_chain spc_top; do \
		python3 d16/scripts/spare_list.py $(D21_BUILD)/$$level/final/final.def \
			> $(D21_HANDOFF_TREE)/handoff/$$level/$${level}_spares.txt || exit 1; \
		head -1 $(D21_HANDOFF_TREE)/handoff/$$level/$${level}_spares.txt; \
	done
	HANDOFF_RELEASE=d21 python3 d16/scripts/handoff_manifest.py --handoff $(D21_HANDOFF_TREE)/handoff --build $(D21_HANDOFF_TREE) \
		--commit $(handoff_hash) --sources . --out $(D21_HANDOFF_TREE)/handoff/manifest.txt
	$(D21_MAKE) handoff-check BUILD=$(abspath $(D21_HANDOFF_TREE)) HANDOFF_COMMIT=tree HANDOFF_HASH=$(handoff_hash)
	python3 d21/scripts/compare_pins.py $(D16_HANDOFF_TREE)/handoff/spc_top/spc_top.lef \
		$(D21_HANDOFF_TREE)/handoff/spc_top/spc_top.lef

# pictures of the release's finished levels
d21-picture: $(D21_SRC_TARGET)
	$(D21_MAKE) picture-stage DESIGN_NAME=spc_chain PICTURE_DEF=$(abspath $(D21_BUILD))/spc_chain/final/final.def \
		PICTURE_PNG=$(abspath runs)/spc_chain21_final.png
	$(D21_MAKE) picture-stage DESIGN_NAME=spc_top PICTURE_DEF=$(abspath $(D21_BUILD))/spc_top/final/final.def \
		EXTRA_LEFS=$(abspath $(D21_BUILD))/spc_chain/views/spc_chain.lef PICTURE_PNG=$(abspath runs)/spc_top21_final.png

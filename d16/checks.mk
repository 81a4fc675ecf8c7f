# Checks of the 16-tap derivative beside its sign-off, each by the release's
# own target run in the copy on the derivative's build folder
.PHONY: d16-signoff d16-measure d16-check-place d16-scan-shift d16-four-state d16-equiv \
	d16-bench d16-bench-steer d16-bench-model d16-bench-taps d16-bench-order d16-staging-fire d16-checks

d16-signoff:
	@status=0; \
	$(SIGNOFF) run signoff/spc_chain16.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_chain16 || status=1; \
	$(SIGNOFF) run signoff/spc_top16.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_top16 || status=1; \
	exit $$status

d16-measure d16-check-place d16-scan-shift d16-four-state d16-bench d16-bench-steer d16-bench-model d16-bench-taps \
		d16-bench-order: d16-%: $(D16_SRC_TARGET)
	$(D16_MAKE) $*

# the routed netlists of both levels against the derivative's RTL
d16-equiv: $(D16_SRC_TARGET)
	$(D16_MAKE) equiv-chain EQUIV_CHAIN_NETLIST=$(abspath $(D16_BUILD))/spc_chain/final/final.v
	$(D16_MAKE) equiv-top EQUIV_TOP_NETLIST=$(abspath $(D16_BUILD))/spc_top/final/final.v

# Each staging assertion of the RTL seen to fail once, on a case that no
# register write can make: chain 3's staging forced to a delay of 1,012, and
# its delay stepped down by 20 samples while it takes. The same run at the
# largest delay that the chain accepts must pass.
D16_FIRE_BUILD = $(abspath $(D16_DIR))/fire

# build folder, checks bound into the bench, run, the assertion that must fail (none for a run
# that must pass)
define d16_fire_run
	name="$(3)"; log=$(1)/tb/steer/$$(echo $(3) | tr ',=' '__').log; mkdir -p $(1)/tb/steer; \
	$(D16_MAKE) bench-steer BUILD=$(1) BENCH_CHECKS="$(2)" BENCH_STEER_RUNS=$(3) > $$log.make 2>&1; status=$$?; \
	if [ -z "$(4)" ] && [ $$status -eq 0 ]; then \
		passed=$$((passed + 1)); echo "PASS  $$name"; \
	elif [ -n "$(4)" ] && grep -q 'Assertion failed.*$(4)' $$log; then \
		passed=$$((passed + 1)); echo "PASS  $$name: $$(grep -m1 'Assertion failed' $$log | grep -o '[^ ]*$(4)')"; \
	else \
		failed=$$((failed + 1)); echo "FAIL  $$name: $$(grep -m1 'Error\|ERROR' $$log)"; \
	fi;
endef

d16-staging-fire: $(D16_SRC_TARGET)
	@rm -rf $(D16_FIRE_BUILD) && mkdir -p $(D16_FIRE_BUILD)
	@passed=0; failed=0; \
	$(call d16_fire_run,$(D16_FIRE_BUILD)/overwrite,tb/spc_delay_force.sv,test=lock$(comma)ppm=200$(comma)force_delay=1012,word_not_overwritten) \
	$(call d16_fire_run,$(D16_FIRE_BUILD)/overwrite,tb/spc_delay_force.sv,test=lock$(comma)ppm=200$(comma)force_delay=989,) \
	$(call d16_fire_run,$(D16_FIRE_BUILD)/lag,tb/spc_lag_force.sv,test=lock$(comma)ppm=200$(comma)force_lag_step=20,staging_lag_bound) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every check of the derivative, each run even when one before failed
d16-checks:
	@status=0; \
	$(MAKE) --no-print-directory d16-signoff || status=1; \
	$(MAKE) -k --no-print-directory d16-measure d16-check-place d16-scan-shift d16-four-state d16-equiv \
		d16-bench-taps d16-bench-order d16-staging-fire || status=1; \
	exit $$status

# Hand-off views of release 2.0 by the release's own targets, run in the copy
# on a tree whose levels and sign-off folders are the derivative's, with the
# spare list of each level and the manifest of the derivative's files
D16_HANDOFF_TREE = $(D16_DIR)/handoff_tree

.PHONY: d16-handoff
d16-handoff: $(D16_SRC_TARGET)
	@rm -rf $(D16_HANDOFF_TREE) && mkdir -p $(D16_HANDOFF_TREE)/signoff
	@for level in spc_chain spc_top; do \
		ln -s $(abspath $(D16_BUILD))/$$level $(D16_HANDOFF_TREE)/$$level; \
		ln -s $(abspath $(BUILD))/signoff/$${level}16 $(D16_HANDOFF_TREE)/signoff/$$level; \
	done
	$(D16_MAKE) handoff-views BUILD=$(abspath $(D16_HANDOFF_TREE)) HANDOFF_COMMIT=tree HANDOFF_HASH=$(handoff_hash)
	@for level in spc_chain spc_top; do \
		python3 d16/scripts/spare_list.py $(D16_BUILD)/$$level/final/final.def \
			> $(D16_HANDOFF_TREE)/handoff/$$level/$${level}_spares.txt || exit 1; \
		head -1 $(D16_HANDOFF_TREE)/handoff/$$level/$${level}_spares.txt; \
	done
	python3 d16/scripts/handoff_manifest.py --handoff $(D16_HANDOFF_TREE)/handoff --build $(D16_HANDOFF_TREE) \
		--commit $(handoff_hash) --sources . --out $(D16_HANDOFF_TREE)/handoff/manifest.txt
	$(D16_MAKE) handoff-check BUILD=$(abspath $(D16_HANDOFF_TREE)) HANDOFF_COMMIT=tree HANDOFF_HASH=$(handoff_hash)

# pictures of the derivative's finished levels
.PHONY: d16-picture
d16-picture: $(D16_SRC_TARGET)
	$(D16_MAKE) picture-stage DESIGN_NAME=spc_chain PICTURE_DEF=$(abspath $(D16_BUILD))/spc_chain/final/final.def \
		PICTURE_PNG=$(abspath runs)/spc_chain16_final.png
	$(D16_MAKE) picture-stage DESIGN_NAME=spc_top PICTURE_DEF=$(abspath $(D16_BUILD))/spc_top/final/final.def \
		EXTRA_LEFS=$(abspath $(D16_BUILD))/spc_chain/views/spc_chain.lef PICTURE_PNG=$(abspath runs)/spc_top16_final.png

# the chain-view probe of flow/probe.mk on the derivative's chain
.PHONY: d16-chain-views-probe
d16-chain-views-probe: $(D16_SRC_TARGET)
	$(D16_MAKE) chain-views-probe

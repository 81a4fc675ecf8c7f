# The staging checker is bound into the delay line by its module name, which sign-off's
# flattened harness does not keep, so it joins the benches of the 1.2 copy here only.
ECO12_STAGING_CHECK := tb/spc_staging_check.sv
ECO12_CHECK_BUILD = $(ECO12_BENCH_BUILD)/staging

.PHONY: eco12-bench-staging eco12-bench-steer-staging eco12-staging-fire
eco12-bench-staging: eco12-src
	$(MAKE) -C $(ECO12_SRC) bench BUILD=$(ECO12_CHECK_BUILD) BENCH_CHECKS=$(ECO12_STAGING_CHECK)

eco12-bench-steer-staging: eco12-src
	$(MAKE) -C $(ECO12_SRC) bench-steer BUILD=$(ECO12_CHECK_BUILD) BENCH_CHECKS=$(ECO12_STAGING_CHECK)

# Each assertion of the checker seen to fail once. The 1.1 tree is the 1.1 copy with the 1.2
# testbench, where chain 3's staging is forced to a delay of 1012 that no register write can
# give. The same run at DELAY_MAX on 1.2 must pass, and a lag bound lowered to 2 must fail.
ECO12_RELEASE11 = $(ECO12_DIR)/release11
ECO12_FIRE_BUILD = $(abspath $(ECO12_DIR))/fire
ECO12_FIRE_CHECKS := $(ECO12_STAGING_CHECK) tb/spc_delay_force.sv
comma := ,

# tree, build folder, run, the assertion that must fail (none for a run that must pass)
define staging_fire_run
	name="$(notdir $(2)) $(3)"; log=$(2)/tb/steer/$$(echo $(3) | tr ',=' '__').log; mkdir -p $(2)/tb/steer; \
	$(MAKE) --no-print-directory -C $(1) bench-steer BUILD=$(2) BENCH_CHECKS="$(ECO12_FIRE_CHECKS)" \
		BENCH_STEER_RUNS=$(3) > $$log.make 2>&1; status=$$?; \
	if [ -z "$(4)" ] && [ $$status -eq 0 ]; then \
		passed=$$((passed + 1)); echo "PASS  $$name"; \
	elif [ -n "$(4)" ] && grep -q 'Assertion failed.*$(4)' $$log; then \
		passed=$$((passed + 1)); echo "PASS  $$name: $$(grep -m1 'Assertion failed' $$log | grep -o 'staging check: .*')"; \
	else \
		failed=$$((failed + 1)); echo "FAIL  $$name: $$(grep -m1 'Error\|ERROR' $$log)"; \
	fi;
endef

eco12-staging-fire: eco12-src
	@rm -rf $(ECO12_RELEASE11) $(ECO12_FIRE_BUILD) && mkdir -p $(ECO12_RELEASE11) $(ECO12_FIRE_BUILD)
	@cp -r $(ECO_SRC)/. $(ECO12_RELEASE11)/ && cp -r $(ECO12_SRC)/tb/. $(ECO12_RELEASE11)/tb/
	@passed=0; failed=0; \
	$(call staging_fire_run,$(ECO12_RELEASE11),$(ECO12_FIRE_BUILD)/release11,test=lock$(comma)ppm=200$(comma)force_delay=1012,word_not_overwritten) \
	$(call staging_fire_run,$(ECO12_SRC),$(ECO12_FIRE_BUILD)/release12,test=lock$(comma)ppm=200$(comma)force_delay=989,) \
	$(call staging_fire_run,$(ECO12_SRC),$(ECO12_FIRE_BUILD)/release12,test=lag$(comma)ppm=0$(comma)staging_lag_limit=2,staging_lag_bound) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Power tables of a signed-off chain and top, and the logic-power limit.
# The defaults are the release 2.0 levels; a later release names its own.

.PHONY: power-report power-logic power-selftest

POWER_CHAIN ?= $(BUILD)/signoff/spc_chain16
POWER_TOP ?= $(BUILD)/signoff/spc_top16
POWER_OUT ?= $(BUILD)/power
POWER_LIMITS ?= signoff/spc_top.limits.toml
POWER_LIMIT_MW ?= 29.5

power-report:
	mkdir -p $(POWER_OUT)
	python3 scripts/power_report.py --level $(POWER_CHAIN) --out $(POWER_OUT)/$(notdir $(POWER_CHAIN)).rst
	python3 scripts/power_report.py --level $(POWER_TOP) --chain $(POWER_CHAIN) --limits $(POWER_LIMITS) \
		--out $(POWER_OUT)/$(notdir $(POWER_TOP)).rst

power-logic:
	python3 scripts/power_logic.py --chain $(POWER_CHAIN) --top $(POWER_TOP) --limit-mw $(POWER_LIMIT_MW)

# each check once on a damaged copy of the chain's files, where it must fail
POWER_SELFTEST := $(POWER_OUT)/selftest
power_copy = rm -rf $(POWER_SELFTEST)/chain && mkdir -p $(POWER_SELFTEST)/chain/power $(POWER_SELFTEST)/chain/activity \
	$(POWER_SELFTEST)/chain/layout && cp $(POWER_CHAIN)/report.json $(POWER_SELFTEST)/chain/ && \
	cp $(POWER_CHAIN)/power/instances.tsv $(POWER_CHAIN)/power/clocks.log $(POWER_CHAIN)/power/macro*.lib \
	$(POWER_SELFTEST)/chain/power/ && cp $(POWER_CHAIN)/activity/activity.tcl $(POWER_SELFTEST)/chain/activity/ && \
	cp $(POWER_CHAIN)/layout/final.v $(POWER_SELFTEST)/chain/layout/
power_report_copy = python3 scripts/power_report.py --level $(POWER_SELFTEST)/chain --out $(POWER_SELFTEST)/chain.rst

power-selftest:
	@echo "undamaged copy: the report must pass"
	$(power_copy)
	$(power_report_copy)
	@echo "activity file missing: the report must fail"
	rm $(POWER_SELFTEST)/chain/activity/activity.tcl
	! $(power_report_copy)
	@echo "leakage column missing: the report must fail"
	$(power_copy)
	sed -i '1s/leakage_w/leak_w/' $(POWER_SELFTEST)/chain/power/instances.tsv
	! $(power_report_copy)
	@echo "a line the activity reader does not know: the report must fail"
	$(power_copy)
	sed -i '10a set ::so::scale 2' $(POWER_SELFTEST)/chain/activity/activity.tcl
	! $(power_report_copy)
	@echo "an instance row cut short: the report must fail"
	$(power_copy)
	sed -i '100s/\t[^\t]*$$//' $(POWER_SELFTEST)/chain/power/instances.tsv
	! $(power_report_copy)
	@echo "sign-off clock power 2% higher: the report must fail"
	$(power_copy)
	python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
		report["figures"]["clock_power_mw"] *= 1.02; json.dump(report, open(path, "w"))' \
		$(POWER_SELFTEST)/chain/report.json
	! $(power_report_copy)
	@echo "top instance table missing: the logic check must fail"
	! python3 scripts/power_logic.py --chain $(POWER_CHAIN) --top $(POWER_SELFTEST)/none --limit-mw $(POWER_LIMIT_MW)
	@echo "power-selftest: every damaged input failed"

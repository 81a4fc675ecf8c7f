# The top's route and finish stages stop on any router marker. Their rule is
# run on a report with one marker, where the stage must fail, and on an empty
# report, where it must go on.
MARKERS_OUT ?= $(BUILD)/flowchecks/markers
MARKER_SCRIPTS := flow/scripts/route_top.tcl flow/scripts/finish_top.tcl

.PHONY: markers-selftest
markers-selftest:
	@rm -rf $(MARKERS_OUT) && mkdir -p $(MARKERS_OUT)/marker $(MARKERS_OUT)/clean
	@printf '%s\n' 'violation type: Metal Spacing' '	srcs: net1 net2' \
		'	bbox = ( 10.000, 20.000 ) - ( 10.018, 20.036 ) on Layer M5' > $(MARKERS_OUT)/marker/drc.rpt
	@: > $(MARKERS_OUT)/clean/drc.rpt
	@failed=0; \
	for script in $(MARKER_SCRIPTS); do \
		name=$$(basename $$script .tcl); \
		tclsh flow/scripts/marker_rule.tcl $$script $(MARKERS_OUT)/marker > $(MARKERS_OUT)/marker/$$name.log 2>&1; status=$$?; \
		if [ $$status -eq 1 ] && grep -q "^FLOW-FAIL: 1 router markers" $(MARKERS_OUT)/marker/$$name.log; then \
			echo "PASS $$script: $$(grep -h '^FLOW-FAIL' $(MARKERS_OUT)/marker/$$name.log)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$script: status $$status on one marker"; \
			sed 's/^/    /' $(MARKERS_OUT)/marker/$$name.log; \
		fi; \
		tclsh flow/scripts/marker_rule.tcl $$script $(MARKERS_OUT)/clean > $(MARKERS_OUT)/clean/$$name.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -q "router markers 0$$" $(MARKERS_OUT)/clean/$$name.log; then \
			echo "PASS $$script: goes on with no marker"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$script: status $$status on an empty report"; \
			sed 's/^/    /' $(MARKERS_OUT)/clean/$$name.log; \
		fi; \
	done; \
	test $$failed -eq 0

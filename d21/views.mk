# The view writer sizes each table's indices to its own layout, so release
# 2.1's chain views are compared with 2.0's by interpolation
# (d21/scripts/view_compare.py) and not by scripts/liberty_diff.py.
D21_VIEWS_CORNERS := slow typical fast
D21_VIEWS_OLD ?= $(D16_BUILD)/spc_chain/views
D21_VIEWS_NEW ?= $(D21_BUILD)/spc_chain/views
D21_VIEWS_PROBE ?= $(D16_BUILD)/spc_chain/views_probe
D21_VIEWS_OUT ?= $(D21_DIR)/views_compare
D21_VIEWS_THRESHOLD ?= 1
D21_VIEWS_COMPARE ?= python3 d21/scripts/view_compare.py

# report name, old folder, new folder
define d21_views_run
	for corner in $(D21_VIEWS_CORNERS); do \
		report=$(D21_VIEWS_OUT)/$(1)_$$corner; \
		if $(D21_VIEWS_COMPARE) $(2)/spc_chain_$$corner.lib $(3)/spc_chain_$$corner.lib \
				--threshold $(D21_VIEWS_THRESHOLD) --arcs $$report.tsv > $$report.txt 2> $$report.err; then \
			echo "$(1) $$corner: $$(sed -n 4p $$report.txt) ($$report.txt)"; \
		else \
			cat $$report.err; echo "$(1) $$corner: FAIL"; status=1; \
		fi; \
	done;
endef

.PHONY: d21-views-compare d21-views-compare-probe d21-views-compare-selftest

d21-views-compare:
	@mkdir -p $(D21_VIEWS_OUT)
	@status=0; \
	$(call d21_views_run,compare,$(D21_VIEWS_OLD),$(D21_VIEWS_NEW)) \
	exit $$status

# The probe views are release 2.0's layout written with the timer set as for
# 2.1, so the first report holds the timer's share of the change and the
# second the layout's.
d21-views-compare-probe:
	@test -f $(D21_VIEWS_PROBE)/spc_chain_slow.lib \
		|| { echo "d21-views-compare-probe: no views in $(D21_VIEWS_PROBE) (make d16-chain-views-probe)"; exit 1; }
	@mkdir -p $(D21_VIEWS_OUT)
	@status=0; \
	$(call d21_views_run,timer,$(D21_VIEWS_OLD),$(D21_VIEWS_PROBE)) \
	$(call d21_views_run,layout,$(D21_VIEWS_PROBE),$(D21_VIEWS_NEW)) \
	exit $$status

# A copy of 2.1's slow view with the second row of its first table cut and
# pin cfg_req renamed must be refused for both reasons, and the view against
# itself must show no difference at all.
D21_VIEWS_SELFTEST = $(D21_VIEWS_OUT)/selftest

d21-views-compare-selftest:
	@rm -rf $(D21_VIEWS_SELFTEST) && mkdir -p $(D21_VIEWS_SELFTEST)
	@view=$(D21_VIEWS_NEW)/spc_chain_slow.lib; damaged=$(D21_VIEWS_SELFTEST)/damaged.lib; \
	sed -e '0,/^ "[-0-9.e,]*",\\$$/{//d}' -e 's/pin("cfg_req")/pin("cfg_request")/' $$view > $$damaged; \
	test $$(grep -c 'pin("cfg_request")' $$damaged) -eq 1 && test $$(wc -l < $$damaged) -eq $$(($$(wc -l < $$view) - 1)) \
		|| { echo "d21-views-compare-selftest: the damaged copy was not made"; exit 1; }; \
	passed=0; failed=0; \
	if $(D21_VIEWS_COMPARE) $$view $$damaged > $(D21_VIEWS_SELFTEST)/damaged.txt 2>&1; then \
		failed=$$((failed + 1)); echo "FAIL  damaged view accepted"; \
	elif grep -q 'rows of values\|values for' $(D21_VIEWS_SELFTEST)/damaged.txt \
			&& grep -q 'cfg_req is only in' $(D21_VIEWS_SELFTEST)/damaged.txt \
			&& grep -q 'cfg_request is only in' $(D21_VIEWS_SELFTEST)/damaged.txt; then \
		passed=$$((passed + 1)); echo "PASS  damaged view refused: $$(tail -1 $(D21_VIEWS_SELFTEST)/damaged.txt)"; \
	else \
		failed=$$((failed + 1)); echo "FAIL  damaged view refused, but not for the cut row and the renamed pin"; \
		tail -3 $(D21_VIEWS_SELFTEST)/damaged.txt; \
	fi; \
	if $(D21_VIEWS_COMPARE) $$view $$view > $(D21_VIEWS_SELFTEST)/same.txt 2>&1 \
			&& grep -q '^0 tables differ by more than [0-9.]* ps, the largest by 0.00 ps; 0 pin capacitances' \
				$(D21_VIEWS_SELFTEST)/same.txt; then \
		passed=$$((passed + 1)); echo "PASS  view against itself: $$(sed -n 4p $(D21_VIEWS_SELFTEST)/same.txt)"; \
	else \
		failed=$$((failed + 1)); echo "FAIL  view against itself"; tail -3 $(D21_VIEWS_SELFTEST)/same.txt; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

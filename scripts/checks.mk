# The project's own checks: the placement check of both placed levels and the
# shift simulation of their final netlists. Each one is also run once on a
# damaged copy in build/checks_selftest, where it must fail.

.PHONY: checks checks-selftest
checks: check-place scan-shift

SELFTEST := $(BUILD)/checks_selftest

checks-selftest: $(BUILD)/spc_chain/place/place.def $(BUILD)/spc_top/place/place.def
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	cp -r $(BUILD)/spc_chain $(BUILD)/spc_top $(SELFTEST)/
	@echo "missing DEF: the placement check must fail"
	rm $(SELFTEST)/spc_top/place/place.def
	! python3 scripts/check_place.py --build $(SELFTEST) --level top
	cp $(BUILD)/spc_top/place/place.def $(SELFTEST)/spc_top/place/
	@echo "chain turned MX and moved into its neighbour's channel: the placement check must fail"
	sed -i 's/^\(    - u_chain1 spc_chain + FIXED ( \)[0-9]*\( [0-9]* ) \)N ;/\1200000\2FS ;/' \
		$(SELFTEST)/spc_top/place/place.def
	! python3 scripts/check_place.py --build $(SELFTEST) --level top
	cp $(BUILD)/spc_top/place/place.def $(SELFTEST)/spc_top/place/
	@echo "top routed to M9 in the settings: the placement check must fail"
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M9/' flow/spc_top.mk > $(SELFTEST)/spc_top.mk
	! python3 scripts/check_place.py --build $(SELFTEST) --level top --top-settings $(SELFTEST)/spc_top.mk
	@echo "chain outline set for 70% in the settings: the placement check must fail"
	sed 's/^export CORE_UTILIZATION  = 58/export CORE_UTILIZATION  = 70/' flow/spc_chain.mk > $(SELFTEST)/spc_chain.mk
	! python3 scripts/check_place.py --build $(SELFTEST) --level chain --chain-settings $(SELFTEST)/spc_chain.mk
	@echo "last flop of chain 1 renamed as a synchronizer's first stage: the placement check must fail"
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
		last = open(sys.argv[2]).read().split("chain 1 ")[1].split("chain")[0].split()[-1]; \
		open(sys.argv[1], "w").write(text.replace(last, "u_sync_test.stage\\[0\\]_flop"))' \
		$(SELFTEST)/spc_chain/place/place.def $(SELFTEST)/spc_chain/place/scan_chains.txt
	! python3 scripts/check_place.py --build $(SELFTEST) --level chain
	cp $(BUILD)/spc_chain/place/place.def $(SELFTEST)/spc_chain/place/
	@echo "one chain link cut: the shift simulation of the placed netlist must fail"
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(BUILD)/spc_chain/place/netlist.v > $(SELFTEST)/spc_chain/place/netlist.v
	python3 scripts/scan_shift.py --build $(SELFTEST) --level spc_chain --placed
	! $(SIM) -f $(SELFTEST)/scan_shift/spc_chain/files.f > $(SELFTEST)/scan_shift.log 2>&1
	grep "^FAIL\|passed," $(SELFTEST)/scan_shift.log
	@echo "every damaged input was caught"

# The shift simulation of a level runs on three trees that link to the
# levels' folders. On the untouched final netlists it must pass. With one scan
# connection of each final netlist cut, at a buffer that the placed netlist
# does not have, it must fail, for the top both in a chain of its own and in
# the chains of the spc_chain instances. On the placed netlists of the same
# tree it must pass, so the cuts are seen in the final netlists alone.
SCAN_SELFTEST ?= $(BUILD)/flowchecks/scan_shift

.PHONY: scan-shift-selftest scan-shift-selftest-chain scan-shift-selftest-top
scan-shift-selftest: scan-shift-selftest-chain scan-shift-selftest-top

scan-shift-selftest-chain: SCAN_SELFTEST_LEVELS = spc_chain
scan-shift-selftest-top: SCAN_SELFTEST_LEVELS = spc_chain spc_top

scan-shift-selftest-chain scan-shift-selftest-top: scan-shift-selftest-%:
	@rm -rf $(SCAN_SELFTEST)/$* && mkdir -p $(SCAN_SELFTEST)/$*/final
	@for level in $(SCAN_SELFTEST_LEVELS); do \
		mkdir -p $(SCAN_SELFTEST)/$*/cut/$$level/final || exit 1; \
		ln -s $(abspath $(BUILD))/$$level $(SCAN_SELFTEST)/$*/final/$$level; \
		ln -s $(abspath $(BUILD))/$$level/place $(SCAN_SELFTEST)/$*/cut/$$level/place; \
		python3 scripts/scan_damage.py $(BUILD)/$$level/final/final.v $(BUILD)/$$level/place/netlist.v \
			$(SCAN_SELFTEST)/$*/cut/$$level/final/final.v || exit 1; \
	done
	@cp -rP $(SCAN_SELFTEST)/$*/cut $(SCAN_SELFTEST)/$*/placed
	@echo "untouched final netlists: the shift simulation must pass"
	$(MAKE) --no-print-directory scan-shift-$* BUILD=$(SCAN_SELFTEST)/$*/final
	@echo "final netlists with scan connections cut: the shift simulation must fail"
	! $(MAKE) --no-print-directory scan-shift-$* BUILD=$(SCAN_SELFTEST)/$*/cut
	grep -q "^FAIL scan chain" $(SCAN_SELFTEST)/$*/cut/scan_shift/spc_$*/sim.log
	@if [ $* = top ]; then \
		grep -q "^FAIL scan chain .*(u_chain" $(SCAN_SELFTEST)/$*/cut/scan_shift/spc_$*/sim.log || \
			{ echo "no chain inside the top failed"; exit 1; }; \
		grep "^FAIL scan chain" $(SCAN_SELFTEST)/$*/cut/scan_shift/spc_$*/sim.log | grep -qv "(u_chain" || \
			{ echo "none of the top's own chains failed"; exit 1; }; \
	fi
	@echo "the same cuts, on the placed netlists: the shift simulation must pass"
	$(MAKE) --no-print-directory scan-shift-$* BUILD=$(SCAN_SELFTEST)/$*/placed SCAN_SHIFT_ARGS=--placed
	@echo "scan-shift-selftest-$*: the cuts were seen in the final netlists alone"

# The chain's views of each corner written as sign-off's timer reads the
# chain (the hook of the hand-off views), against the views with which the
# top was built and signed off: a report of the tables that differ, into the
# chain's folder views_probe. It reads the finished chain and rebuilds
# nothing.
PROBE_CORNERS := slow typical fast
PROBE_DIR = $(abspath $(BUILD))/spc_chain/views_probe

.PHONY: chain-views-probe
chain-views-probe:
	@for file in $(BUILD)/spc_chain/final/final.odb $(foreach corner,$(PROBE_CORNERS),$(BUILD)/spc_chain/views/spc_chain_$(corner).lib); do \
		test -f $$file || { echo "chain-views-probe: $$file is missing (make signoff writes it)"; exit 1; }; \
	done
	@for corner in $(PROBE_CORNERS); do \
		$(MAKE) --no-print-directory DESIGN_NAME=spc_chain STAGE=views_$$corner STAGE_DIR=$(PROBE_DIR) \
			FLOORPLAN_DIR=$(abspath $(BUILD))/spc_chain/floorplan FLOW_THREADS=$(CHAIN_BACKEND_THREADS) \
			STAGE_SCRIPT=scripts/chain_views_probe.tcl CORNERS=$$corner flow-stage || exit 1; \
		echo "$$corner:"; \
		python3 scripts/liberty_diff.py $(BUILD)/spc_chain/views/spc_chain_$$corner.lib \
			$(PROBE_DIR)/spc_chain_$$corner.lib > $(PROBE_DIR)/diff_$$corner.txt \
			|| { cat $(PROBE_DIR)/diff_$$corner.txt; exit 1; }; \
		cat $(PROBE_DIR)/diff_$$corner.txt; \
	done

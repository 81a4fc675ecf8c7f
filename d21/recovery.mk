# Power that the chain's size-recovery stage saves: the workload by make
# power-steer on the chain before the stage (its last repair round) and
# after it, each with the flow's own parasitics of that stage, the top as
# signed off.
D21_RECOVERY_OUT = $(BUILD)/power_steer/d21-recovery
D21_RECOVERY_CHAIN = $(D21_BUILD)/spc_chain

.PHONY: d21-power-recovery
d21-power-recovery:
	@mkdir -p $(D21_RECOVERY_OUT)
	@for stage in eco recover; do \
		$(MAKE) --no-print-directory power-steer POWER_RELEASE=21 POWER_RUN=workload POWER_CHECK= \
			POWER_OUT=$(D21_RECOVERY_OUT)/$$stage \
			POWER_CHAIN_NETLIST=$(D21_RECOVERY_CHAIN)/$$stage/$$stage.v \
			POWER_CHAIN_DEF=$(D21_RECOVERY_CHAIN)/$$stage/$$stage.def \
			POWER_CHAIN_SPEF=$(D21_RECOVERY_CHAIN)/$$stage/$$stage.spef \
			> $(D21_RECOVERY_OUT)/$$stage.log 2>&1 \
			|| { tail -n 5 $(D21_RECOVERY_OUT)/$$stage.log; echo "d21-power-recovery: the run of $$stage failed"; exit 1; }; \
	done
	python3 d21/scripts/stage_power.py $(D21_RECOVERY_OUT)/eco/groups.txt $(D21_RECOVERY_OUT)/recover/groups.txt

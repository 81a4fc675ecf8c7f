# Formal proof of the staging lag bound on the delay line. The model checker
# reads the concurrent assertions only without implication, so each
# "a |-> b" of the copy in the run folder is rewritten as "!(a) || (b)".
# The gate stand-in is sound only while the delay line gates nothing but
# sample data, which the count of its gates checks.
D21_FORMAL_LINE ?= $(D16_SRC)/rtl/top/delay_line.sv
D21_FORMAL_DIR = $(BUILD)/d21/formal
D21_FORMAL_TIMEOUT ?= 1800
D21_FORMAL_GATES = 3

# run folder, task of the job, result that passes
define d21_formal_run
	@test -f $(D21_FORMAL_LINE) || { echo "$(1): no delay line at $(D21_FORMAL_LINE) (make d16-src)"; exit 1; }
	@gates=$$(grep -c '^ *clock_gate u_' $(D21_FORMAL_LINE)); \
	test $$gates -eq $(D21_FORMAL_GATES) || { echo "$(1): $$gates clock gates in the delay line, the stand-in covers $(D21_FORMAL_GATES)"; exit 1; }
	@rm -rf $(D21_FORMAL_DIR)/$(1) && mkdir -p $(D21_FORMAL_DIR)/$(1)
	@perl -0pe 's/\$$isunknown\(([^()]*)\)/1'"'"'b0/g; s/disable iff \(([^()]*)\)\s*(.*?)\s*\|->\s*(.*?)\s*\);/disable iff ($$1) !($$2) || ($$3));/sg' \
		$(D21_FORMAL_LINE) > $(D21_FORMAL_DIR)/$(1)/delay_line.sv
	@cp d21/formal/staging_lag.sby d21/formal/*.sv $(D21_FORMAL_DIR)/$(1)/
	@cd $(D21_FORMAL_DIR)/$(1) && timeout $(D21_FORMAL_TIMEOUT) sby -f staging_lag.sby $(2) > sby.log 2>&1; \
	status=$$(cat staging_lag_$(2)/status 2>/dev/null | cut -d' ' -f1); \
	grep -h 'summary:\|DONE' sby.log | sed 's/^SBY [0-9:]* //'; \
	echo "$(1): $${status:-no result} ($(D21_FORMAL_DIR)/$(1)/sby.log)"; \
	test "$$status" = "$(3)"
endef

.PHONY: d21-formal-lag d21-formal-lag-all d21-formal-lag-bmc d21-formal-lag-fire

# chain 3, the chain with the longest wait for its read; passes only on a
# completed proof
d21-formal-lag:
	$(call d21_formal_run,lag,lag,PASS)

# all four chains at once
d21-formal-lag-all:
	$(call d21_formal_run,lag_all,lag_all,PASS)

# bounded run of chain 3 from reset, no proof
d21-formal-lag-bmc:
	$(call d21_formal_run,lag_bmc,lag_bmc,PASS)

# DELAY written while the chain takes must break the bound
d21-formal-lag-fire:
	$(call d21_formal_run,delay_unruled,delay_unruled,FAIL)

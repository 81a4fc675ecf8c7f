# Formal proof of the staging lag bound on the delay line. The model checker
# reads the concurrent assertions only without implication, so each
# "a |-> b" of the copy in the run folder is rewritten as "!(a) || (b)".
# The gate stand-in is sound only while the delay line gates nothing but
# sample data, which the count of its gates checks.
D21_FORMAL_LINE ?= $(D16_SRC)/rtl/top/delay_line.sv
D21_FORMAL_DIR = $(BUILD)/d21/formal
# the chain-3 proofs take about 15 minutes, but 2.0's once needed 45
D21_FORMAL_TIMEOUT ?= 5400
D21_FORMAL_GATES = 3

# Release 2.1 gates the staging registers themselves, so its runs model the
# library gate as it is and check that the gate module is still that cell.
D21_FORMAL_LINE21 ?= $(D21_SRC)/rtl/top/delay_line.sv
D21_FORMAL_GATE21 ?= $(D21_SRC)/rtl/common/clock_gate.sv
D21_FORMAL_CELL21 = ICGx1_ASAP7_75t_Ru_icg(.CLK(clk),.ENA(enable),.SE(scan_en),.GCLK(gated_clk));

# index gate of every chain held shut after reset
D21_FORMAL_SHUT = perl -0pi -e '$$n = s/\.enable(\s*)\(index_enable\)/.enable$$1(rst)/g; $$n == 1 or die "$$n index gate instances\n"' delay_line.sv

# run folder, task, result that passes, delay line, change to the copy,
# assertion that must be the one to fail
define d21_formal_job
	@rm -rf $(D21_FORMAL_DIR)/$(1) && mkdir -p $(D21_FORMAL_DIR)/$(1)
	@perl -0pe 's/\$$isunknown\(([^()]*)\)/1'"'"'b0/g; s/disable iff \(([^()]*)\)\s*(.*?)\s*\|->\s*(.*?)\s*\);/disable iff ($$1) !($$2) || ($$3));/sg' \
		$(4) > $(D21_FORMAL_DIR)/$(1)/delay_line.sv
	$(if $(5),@cd $(D21_FORMAL_DIR)/$(1) && $(5))
	@cp d21/formal/staging_lag.sby d21/formal/*.sv $(D21_FORMAL_DIR)/$(1)/
	@cd $(D21_FORMAL_DIR)/$(1) && timeout $(D21_FORMAL_TIMEOUT) sby -f staging_lag.sby $(2) > sby.log 2>&1; \
	status=$$(cat staging_lag_$(2)/status 2>/dev/null | cut -d' ' -f1); \
	grep -h 'summary:\|DONE' sby.log | sed 's/^SBY [0-9:]* //'; \
	echo "$(1): $${status:-no result} ($(D21_FORMAL_DIR)/$(1)/sby.log)"; \
	test "$$status" = "$(3)"
	$(if $(6),@line=$$(grep -n '$(6):' $(D21_FORMAL_DIR)/$(1)/delay_line.sv | cut -d: -f1); \
	grep -q "failed assertion .* at delay_line.sv:$$line\." $(D21_FORMAL_DIR)/$(1)/sby.log || { echo "$(1): $(6) (delay_line.sv:$$line) did not fail"; exit 1; })
endef

define d21_formal_run
	@test -f $(D21_FORMAL_LINE) || { echo "$(1): no delay line at $(D21_FORMAL_LINE) (make d16-src)"; exit 1; }
	@gates=$$(grep -c '^ *clock_gate u_' $(D21_FORMAL_LINE)); \
	test $$gates -eq $(D21_FORMAL_GATES) || { echo "$(1): $$gates clock gates in the delay line, the stand-in covers $(D21_FORMAL_GATES)"; exit 1; }
	$(call d21_formal_job,$(1),$(2),$(3),$(D21_FORMAL_LINE))
endef

define d21_formal_run21
	@test -f $(D21_FORMAL_LINE21) || { echo "$(1): no delay line at $(D21_FORMAL_LINE21) (make d21-src)"; exit 1; }
	@tr -d ' \n' < $(D21_FORMAL_GATE21) | grep -qF '$(D21_FORMAL_CELL21)' || \
		{ echo "$(1): $(D21_FORMAL_GATE21) is no longer the latch gate cell that clock_gate_latch.sv models"; exit 1; }
	$(call d21_formal_job,$(1),$(2),$(3),$(D21_FORMAL_LINE21),$(4),$(5))
endef

.PHONY: d21-formal-lag d21-formal-lag-all d21-formal-lag-bmc d21-formal-lag-fire \
	d21-formal-lag-short d21-formal-lag-pdr \
	d21-formal-lag21 d21-formal-lag21-all d21-formal-lag21-pdr d21-formal-lag21-fire

# chain 3, the chain with the longest wait for its read; passes only on a
# completed proof
d21-formal-lag:
	$(call d21_formal_run,lag,lag,PASS)

# all four chains at once
d21-formal-lag-all:
	$(call d21_formal_run,lag_all,lag_all,PASS)

# all four chains, induction at the shortest depth that chain 3 proves at
d21-formal-lag-short:
	$(call d21_formal_run,lag_all_short,lag_all_short,PASS)

# all four chains by property-directed reachability
d21-formal-lag-pdr:
	$(call d21_formal_run,lag_all_pdr,lag_all_pdr,PASS)

# bounded run of chain 3 from reset, no proof
d21-formal-lag-bmc:
	$(call d21_formal_run,lag_bmc,lag_bmc,PASS)

# DELAY written while the chain takes must break the bound
d21-formal-lag-fire:
	$(call d21_formal_run,delay_unruled,delay_unruled,FAIL)

# release 2.1, chain 3
d21-formal-lag21:
	$(call d21_formal_run21,lag21,lag21,PASS)

d21-formal-lag21-all:
	$(call d21_formal_run21,lag21_all,lag21_all,PASS)

d21-formal-lag21-pdr:
	$(call d21_formal_run21,lag21_all_pdr,lag21_all_pdr,PASS)

# a shut index gate must break the bound
d21-formal-lag21-fire:
	$(call d21_formal_run21,lag21_shut,lag21_shut,FAIL,$(D21_FORMAL_SHUT),staging_lag_bound)

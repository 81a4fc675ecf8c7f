# Clock trees of releases 2.0 and 2.1 traced from the ports of the routed
# netlists, with the power of every traced cell from sign-off's instance table
D21_CLOCKS_OUT ?= $(D21_DIR)/clock_trees
D21_CLOCKS_TABLE ?= python3 d21/scripts/clock_tree_table.py
D21_CLOCKS_CHAIN := clk_core rx_fclk
D21_CLOCKS_TOP := clk_core cfg_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3
D21_CLOCKS_LEVELS := spc_chain16 spc_top16 spc_chain21 spc_top21

# name, netlist, sign-off folder, clocks
define d21_clocks_run
	$(D21_CLOCKS_TABLE) --netlist $(2) --power $(3)/power/instances.tsv $(addprefix --clock ,$(4)) --name $(1) \
		--out $(D21_CLOCKS_OUT)/$(1).rst --json $(D21_CLOCKS_OUT)/$(1).json || status=1;
endef

.PHONY: d21-clock-trees d21-clock-trees-selftest

d21-clock-trees:
	@mkdir -p $(D21_CLOCKS_OUT)
	@status=0; \
	$(call d21_clocks_run,spc_chain16,$(D16_BUILD)/spc_chain/final/final.v,$(BUILD)/signoff/spc_chain16,$(D21_CLOCKS_CHAIN)) \
	$(call d21_clocks_run,spc_top16,$(D16_BUILD)/spc_top/final/final.v,$(BUILD)/signoff/spc_top16,$(D21_CLOCKS_TOP)) \
	$(call d21_clocks_run,spc_chain21,$(D21_BUILD)/spc_chain/final/final.v,$(BUILD)/signoff/spc_chain21,$(D21_CLOCKS_CHAIN)) \
	$(call d21_clocks_run,spc_top21,$(D21_BUILD)/spc_top/final/final.v,$(BUILD)/signoff/spc_top21,$(D21_CLOCKS_TOP)) \
	if [ $$status -eq 0 ]; then \
		$(D21_CLOCKS_TABLE) --compare $(foreach level,$(D21_CLOCKS_LEVELS),$(D21_CLOCKS_OUT)/$(level).json) \
			> $(D21_CLOCKS_OUT)/summary.rst && cat $(D21_CLOCKS_OUT)/summary.rst || status=1; \
	fi; \
	exit $$status

# On 2.1's chain: a clock buffer turned into a NAND2, a tree cell taken out of
# the power table, a clock port that does not exist and a cut netlist must
# each be refused, while the undamaged inputs pass and a run on clk_core
# alone passes but reports how far it falls short of the level's clock tree.
D21_CLOCKS_SELFTEST = $(D21_CLOCKS_OUT)/selftest
D21_CLOCKS_NETLIST = $(D21_BUILD)/spc_chain/final/final.v
D21_CLOCKS_POWER = $(BUILD)/signoff/spc_chain21/power

# case, expected status, expected message, arguments
define d21_clocks_case
	$(D21_CLOCKS_TABLE) $(4) > $(D21_CLOCKS_SELFTEST)/$(1).txt 2>&1; result=$$?; \
	if [ $$result -eq $(2) ] && grep -q '$(3)' $(D21_CLOCKS_SELFTEST)/$(1).txt; then \
		passed=$$((passed + 1)); echo "PASS  $(1): exit $$result, $$(tail -n 1 $(D21_CLOCKS_SELFTEST)/$(1).txt)"; \
	else \
		failed=$$((failed + 1)); echo "FAIL  $(1): exit $$result, expected $(2) and '$(3)'"; \
		cat $(D21_CLOCKS_SELFTEST)/$(1).txt; \
	fi;
endef

d21-clock-trees-selftest:
	@rm -rf $(D21_CLOCKS_SELFTEST) && mkdir -p $(D21_CLOCKS_SELFTEST)
	@sed 's/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* clkbuf_3_0_0_clk_core / NAND2xp5_ASAP7_75t_R clkbuf_3_0_0_clk_core /' \
		$(D21_CLOCKS_NETLIST) > $(D21_CLOCKS_SELFTEST)/nand.v
	@grep -v '^clkbuf_3_1_0_clk_core	' $(D21_CLOCKS_POWER)/instances.tsv > $(D21_CLOCKS_SELFTEST)/instances.tsv
	@head -n $$(($$(wc -l < $(D21_CLOCKS_NETLIST)) / 2)) $(D21_CLOCKS_NETLIST) > $(D21_CLOCKS_SELFTEST)/cut.v
	@test $$(grep -c ' NAND2xp5_ASAP7_75t_R clkbuf_3_0_0_clk_core ' $(D21_CLOCKS_SELFTEST)/nand.v) -eq 1 \
		&& test $$(wc -l < $(D21_CLOCKS_SELFTEST)/instances.tsv) -eq $$(($$(wc -l < $(D21_CLOCKS_POWER)/instances.tsv) - 1)) \
		|| { echo "d21-clock-trees-selftest: the damaged copies were not made"; exit 1; }
	@passed=0; failed=0; \
	$(call d21_clocks_case,undamaged,0,within 1%,--netlist $(D21_CLOCKS_NETLIST) \
		--power $(D21_CLOCKS_POWER)/instances.tsv --clock clk_core --clock rx_fclk) \
	$(call d21_clocks_case,one_clock,0,more than 1%,--netlist $(D21_CLOCKS_NETLIST) \
		--power $(D21_CLOCKS_POWER)/instances.tsv --clock clk_core) \
	$(call d21_clocks_case,nand,1,clkbuf_3_0_0_clk_core (NAND2xp5_ASAP7_75t_R),--netlist $(D21_CLOCKS_SELFTEST)/nand.v \
		--power $(D21_CLOCKS_POWER)/instances.tsv --clock clk_core --clock rx_fclk) \
	$(call d21_clocks_case,power_row,1,first clkbuf_3_1_0_clk_core,--netlist $(D21_CLOCKS_NETLIST) \
		--power $(D21_CLOCKS_SELFTEST)/instances.tsv --groups $(D21_CLOCKS_POWER)/clocks.log \
		--clock clk_core --clock rx_fclk) \
	$(call d21_clocks_case,port,1,clock port clk_main is not,--netlist $(D21_CLOCKS_NETLIST) \
		--power $(D21_CLOCKS_POWER)/instances.tsv --clock clk_main) \
	$(call d21_clocks_case,cut,1,the netlist ends inside,--netlist $(D21_CLOCKS_SELFTEST)/cut.v \
		--power $(D21_CLOCKS_POWER)/instances.tsv --clock clk_core) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

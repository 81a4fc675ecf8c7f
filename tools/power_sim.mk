# gate-level runs for power (scripts/power_steer.mk), with POWER_THREADS threads
SIM_POWER = poppy sim --threads $(POWER_THREADS) --timescale 1ns/1ps

# The kit's cell models run without their timing. Variables and memories start
# at 0 and the cells' state tables at random, since the bench flags any
# unknown control output and the netlist's registers without reset and the SRAM
# words would otherwise start unknown.
SIM_POWER_GATES := -nospecify -initreg random:1 --x-initial 0

# Times are given in ticks of the finest precision in the design, which the
# benches set to 1 fs.
sim_power_ticks = $(shell awk 'BEGIN { printf "%.0f", $(1) * 1000000 }')

# activity of every net below a scope as SAIF: file, scope (dotted), start in
# ns, and an end in ns that stops the run (none: the run's own end)
sim_power_activity = --activity $(1) --activity-scope $(2) --activity-from $(call sim_power_ticks,$(3)) \
	$(if $(4),-timeout $(call sim_power_ticks,$(4)))

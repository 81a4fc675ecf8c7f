# Bampton-SPC receive chain partition (placed four times): limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.2                  # this level's share of the 2% per rail; the top holds 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk*"
modes = ["func"]
period_ns = 2.0345                 # 491.52 MHz
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# outline at RTL freeze: 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4900                         # 90.72 x 54.00 um

# sustained rate of the chain, from the workload run's line 'FIGURE msps_min'
[[goal]]
figure = "bench_msps_min"
min = 245.6                        # 245.76 Msps, less under 0.1% for output timing on 4 ns slots over a 20 us window

# Bampton-SPC top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 0.8                  # this level's share of the 2% per rail; each chain holds 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.5   # per weight SRAM
macro_mw.fakeram7_256x32 = 1.0     # delay line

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

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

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

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# receive lanes: valid 180 ps before to 180 ps after each forwarded-clock edge (UI 1.017 ns), at the pins
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.180, 0.837]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_frame*"
modes = ["func"]
input_ns = [0.180, 0.837]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# weight-set select from the AGC
[[timing.port]]
name = "agc_set*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# cleaned samples to the channelizer
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets, reference and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained rate of every chain, from the workload run's line 'FIGURE msps_min'
[[goal]]
figure = "bench_msps_min"
min = 245.6                        # 245.76 Msps, less under 0.1% for output timing on 4 ns slots over a 20 us window

# outline at RTL freeze: chains at 58% starting utilization in a row on the south edge, 10 um channels at most
[[goal]]
figure = "die_area_um2"
max = 54050                        # 390.10 x 138.51 um

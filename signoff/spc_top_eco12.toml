# Release 1.2 of the top: a metal-only ECO of the routed top of release 1.1
# (make eco12-top; eco12/backend.mk). The same locked limits, modes, macros,
# crossings and inserted scan as the 1.1 configuration, with the 1.2 copy's
# design description and the ECO's outputs.
include = "signoff/spc_top.limits.toml"
design = "build/eco12/design.json"

# the chain's views, as in release 1.0
[vars]
chain_lef = "build/spc_chain/views/spc_chain.lef"
chain_gds = "build/spc_chain/views/spc_chain.gds"
chain_slow = "build/spc_chain/views/spc_chain_slow.lib"
chain_typical = "build/spc_chain/views/spc_chain_typical.lib"
chain_fast = "build/spc_chain/views/spc_chain_fast.lib"
# the ECO's stages (make eco12-top), elsewhere for trials
eco12_top = "build/eco12/spc_top"

# files.synth is the 1.2 netlist, synthesized in the 1.2 copy (make eco12-synth)
[files]
synth = "build/eco12/build/spc_top/synth/synth.v"
def = "$eco12_top/final/final.def"
gds = "$eco12_top/final/final.gds"

# Every cell of 1.1, its spares and fill included, stays the same cell in the
# same place: only wires, vias and connections change. The clock tree keeps
# its cells and places, and its sinks but for the registers that the ECO hangs
# on other clk_core leaves (listed, written by eco12/scripts/frozen_rehung.py
# from build/eco12/spc_top/edit/rehung.txt). The start is 1.1's routed DEF.
[frozen]
start = "build/eco/spc_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "metal-only ECO of release 1.2 on the routed 1.1 top: spare gates wired for the delay-range check and for hold delay, loads and clock sinks moved between existing nets, scan chains re-stitched; the exceptions are registers moved to other clk_core leaves, to bring the late leaves that 1.1 loaded back towards their 1.0 arrival"
except = [
  # rehung: begin
  "u_rate_loop.correction[0]$_SDFF_PP0_", "u_rate_loop.rate[0]$_DFF_P_", "u_rate_loop.window_total[40]$_DFFE_PP_",
  "u_rate_loop.rounded[22]$_DFFE_PP_", "u_rate_loop.rounded[21]$_DFFE_PP_", "u_rate_loop.window_total[39]$_DFFE_PP_",
  "u_rate_loop.rounded[23]$_DFFE_PP_", "u_rate_loop.window_total[37]$_DFFE_PP_", "u_rate_loop.rounded[24]$_DFFE_PP_",
  "u_rate_loop.rate[8]$_DFF_P_", "u_rate_loop.rounded[26]$_DFFE_PP_", "u_rate_loop.window_total[32]$_DFFE_PP_",
  "u_rate_loop.rate[5]$_DFF_P_", "u_reg_port.steer_hold_fast$_DFFE_PP_", "u_rate_loop.rounded[25]$_DFFE_PP_",
  "u_rate_loop.rate[4]$_DFF_P_", "u_rate_loop.window_total[35]$_DFFE_PP_", "u_rate_loop.rate[3]$_DFF_P_",
  "u_rate_loop.rounded[27]$_DFFE_PP_", "u_rate_loop.window_total[31]$_DFFE_PP_", "u_rate_loop.rate[18]$_DFF_P_",
  "u_rate_loop.window_total[29]$_DFFE_PP_", "u_rate_loop.rate[9]$_DFF_P_", "u_rate_loop.rounded[28]$_DFFE_PP_",
  "u_rate_loop.window_total[38]$_DFFE_PP_", "u_rate_loop.rate[19]$_DFF_P_", "u_rate_loop.window_total[13]$_DFFE_PP_",
  "u_rate_loop.window_sum[14]$_SDFF_PP0_", "u_rate_loop.rounded[30]$_DFFE_PP_", "u_rate_loop.rate[20]$_DFF_P_",
  "u_rate_loop.rate[2]$_DFF_P_", "u_rate_loop.window_sum[15]$_SDFF_PP0_",
  # rehung: end
]

[[mode]]
name = "func"
sdc = ["flow/constraints/spc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/spc_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram_models/fakeram7_256x32.sv"]

[[macro]]
name = "spc_chain"
lef = "$chain_lef"
gds = "$chain_gds"
lib = { slow = "$chain_slow", typical = "$chain_typical", fast = "$chain_fast" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; scan_out is tied low in the RTL; the 1.1 registers are scan flops stitched into a clk_core chain by the 1.1 ECO, and 1.2 re-stitches the three clk_core chains to equal lengths"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_chain*"]
reason = "each chain synchronizes its raw resets itself, and its own sign-off judges those synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets from the pins, each through a two-flop reset synchronizer"

# aggressor reference
[[crossing]]
scheme = "synchroniser"
from = ["agg_in"]
stages = 3
reason = "the aggressor's divided clock, sampled as data through a three-flop synchronizer"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*", "u_reg_port.acknowledge*"]
reason = "four-phase handshake levels and the core side's request block, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[1]*"]
reason = "the synchronized core reset, synchronized again into cfg_clk so that the register port can withdraw and reissue a pending request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_*", "u_reg_port.read_data*"]
reason = "held write, address and data registers, and the read data, stable while the request or acknowledge is up and taken only after that level has crossed"

# rate steering, with the receive clocks offset from nominal: the patched
# bench of the 1.2 copy, which checks HOLD and the held F through the registers.
# Its bit-exact reference of the averager (tb/spc_held_check.sv) reads the
# rate loop by hierarchical name and is left out, because the mutant harness
# flattens the design; make eco-bench-steer runs the bench with it.
[[extra_bench]]
top = "spc_steer_tb"
files = ["build/eco12/src/tb/spc_tb_pkg.sv", "build/eco12/src/tb/spc_reg_master.sv", "build/eco12/src/tb/spc_steer_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lock +ppm=200", "+test=lock +ppm=-100", "+test=past +ppm=800", "+test=source +ppm=100",
            "+test=lost +ppm=-150", "+test=hold +ppm=100", "+test=unlocked +ppm=150", "+test=settling +ppm=-200",
            "+test=registers +ppm=50"]

# the ECO's own figures (from the frozen check): metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

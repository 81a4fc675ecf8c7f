# Release 1.2 of the top, laid out anew in the copy made by make eco12-src
# with the base flow (make eco12-layouts; eco12/backend.mk), around the chain
# of release 1.0. The same locked limits, modes, macros, crossings and
# inserted scan as release 1.0, with the copy's design description and
# layout.
include = "signoff/spc_top.limits.toml"
design = "build/eco12/design.json"

# the chain's views, as in release 1.0
[vars]
chain_lef = "build/spc_chain/views/spc_chain.lef"
chain_gds = "build/spc_chain/views/spc_chain.gds"
chain_slow = "build/spc_chain/views/spc_chain_slow.lib"
chain_typical = "build/spc_chain/views/spc_chain_typical.lib"
chain_fast = "build/spc_chain/views/spc_chain_fast.lib"

[files]
synth = "build/eco12/build/spc_top/synth/synth.v"
def = "build/eco12/build/spc_top/final/final.def"
gds = "build/eco12/build/spc_top/final/final.gds"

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
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; scan_out is tied low in the RTL; the clk_core flops, the registers that 1.1 added among them, are shared out over the three clk_core chains within one flop"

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
# flattens the design; make eco12-bench-steer runs the bench with it.
[[extra_bench]]
top = "spc_steer_tb"
files = ["build/eco12/src/tb/spc_tb_pkg.sv", "build/eco12/src/tb/spc_reg_master.sv", "build/eco12/src/tb/spc_steer_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lock +ppm=200", "+test=lock +ppm=-100", "+test=past +ppm=800", "+test=source +ppm=100",
            "+test=lost +ppm=-150", "+test=hold +ppm=100", "+test=unlocked +ppm=150", "+test=settling +ppm=-200",
            "+test=registers +ppm=50"]

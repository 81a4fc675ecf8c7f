# Release 2.1: the top of the power recovery of release 2.0, built in the
# copy made by make d21-src (d21/source.mk) with a build folder of its own.
# The same locked limits, modes, macros, crossings, inserted scan, power
# settings and workload as release 2.0, with the copy's design description,
# constraints, chain views and layout, and a goal on the block's power.
include = "signoff/spc_top.limits.toml"
design = "build/d21/design.json"

# the derivative's chain views
[vars]
chain_lef = "build/d21/build/spc_chain/views/spc_chain.lef"
chain_gds = "build/d21/build/spc_chain/views/spc_chain.gds"
chain_slow = "build/d21/build/spc_chain/views/spc_chain_slow.lib"
chain_typical = "build/d21/build/spc_chain/views/spc_chain_typical.lib"
chain_fast = "build/d21/build/spc_chain/views/spc_chain_fast.lib"

[files]
synth = "build/d21/build/spc_top/synth/synth.v"
def = "build/d21/build/spc_top/final/final.def"
gds = "build/d21/build/spc_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["build/d21/src/flow/constraints/spc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/d21/src/flow/constraints/spc_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/d21/src/rtl/sram_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/d21/src/rtl/sram_models/fakeram7_256x32.sv"]

[[macro]]
name = "spc_chain"
lef = "$chain_lef"
gds = "$chain_gds"
lib = { slow = "$chain_slow", typical = "$chain_typical", fast = "$chain_fast" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; scan_out is tied low in the RTL; the spare groups' scan flops hold every input on their tie cells and join no chain"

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

# rate steering, with the receive clocks offset from nominal: the bench of
# release 1.2, which checks HOLD and the held F through the registers.
# Its bit-exact reference of the averager (tb/spc_held_check.sv) reads the
# rate loop by hierarchical name and is left out, because the mutant harness
# flattens the design; make d21-bench-steer runs the bench with it.
[[extra_bench]]
top = "spc_steer_tb"
files = ["build/d21/src/tb/spc_tb_pkg.sv", "build/d21/src/tb/spc_reg_master.sv", "build/d21/src/tb/spc_steer_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lock +ppm=200", "+test=lock +ppm=-100", "+test=past +ppm=800", "+test=source +ppm=100",
            "+test=lost +ppm=-150", "+test=hold +ppm=100", "+test=unlocked +ppm=150", "+test=settling +ppm=-200",
            "+test=registers +ppm=50"]

# weight read-back in an order of its own (tb/spc_weight_order_tb.sv, added by
# d16/tb.patch): each ordered pair of a chain's SRAMs read at two different
# words in turn, then random words read back in a shuffled order, so that a
# read that loads the wrong SRAM or word shows
[[extra_bench]]
top = "spc_weight_order_tb"
files = ["build/d21/src/tb/spc_tb_pkg.sv", "build/d21/src/tb/spc_reg_master.sv", "build/d21/src/tb/spc_weight_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# outline of the derivative: the top of release 1.0 with the 16-tap chains
[[goal]]
figure = "die_area_um2"
max = 50662                        # 390.10 x 129.87 um

# power of the block at the workload, release 2.0's 153.2 mW less the 7.4 mW
# that a 20% cut of its logic power gives
[[goal]]
figure = "power_mw"
max = 145.8

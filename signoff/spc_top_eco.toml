# Release 1.1 of the top: the held-frequency change as an ECO on the routed
# top of release 1.0 (make eco-top; eco/backend.mk). The same locked limits,
# modes, macros, crossings and inserted scan as signoff/spc_top.toml, with
# the patched copy's design description and the ECO's outputs.
include = "signoff/spc_top.limits.toml"
design = "build/eco/design.json"

# the chain's views, as in release 1.0
[vars]
chain_lef = "build/spc_chain/views/spc_chain.lef"
chain_gds = "build/spc_chain/views/spc_chain.gds"
chain_slow = "build/spc_chain/views/spc_chain_slow.lib"
chain_typical = "build/spc_chain/views/spc_chain_typical.lib"
chain_fast = "build/spc_chain/views/spc_chain_fast.lib"

# files.synth is the 1.1 netlist, synthesized in the patched copy (make eco-synth)
[files]
synth = "build/eco/build/spc_top/synth/synth.v"
def = "build/eco/spc_top/final/final.def"
gds = "build/eco/spc_top/final/final.gds"

# What the ECO leaves as it was in the released routed top. The released
# cells keep their places, but for the gates that the 1.1 netlist no longer
# needs (listed; their cones were replaced by the 1.1 logic); the clock tree
# keeps its cells, places and sinks, but for the 1.1 registers, which join
# clk_core leaves of the released tree. The start is the released DEF:
# sign-off's OpenROAD does not read the router's newer .odb.
[frozen]
start = "build/spc_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of release 1.1 on the routed 1.0 top: new cells and spare cells in free rows only, every released cell locked; the exceptions are the new registers on clk_core leaves, the spare flops with tied clocks, and the released gates swept as dead logic"
except = [
  # clock_tree: the 188 registers that 1.1 adds (rate_loop's held-frequency
  # averager and reg_port's STEER.hold_fast), new sinks on clk_core leaves
  "u_rate_loop.rate*", "u_rate_loop.window_*", "u_rate_loop.settled*", "u_rate_loop.total_valid*",
  "u_rate_loop.rounded*", "u_rate_loop.held*", "u_reg_port.steer_hold_fast*",
  # clock_tree: the spare flops, whose clock pins sit on their group's
  # tie-low cell (eco/scripts/eco_lib.tcl, eco_place_spares)
  "spare_*_flop",
  # placement: released gates removed as dead logic, which drove only the
  # replaced cones of u_rate_loop.integral and u_reg_port.read_data (written
  # by eco/scripts/frozen_except.py from build/eco/spc_top/edit/removed.txt)
  # removed: begin
  "_13367_", "_13372_", "_13373_", "_13395_", "_13397_", "_13428_",
  "_13432_", "_13433_", "_13435_", "_13436_", "_13437_", "_13438_",
  "_13439_", "_13440_", "_13441_", "_13442_", "_13443_", "_13444_",
  "_13445_", "_13447_", "_13448_", "_13449_", "_13450_", "_13451_",
  "_13452_", "_13453_", "_13455_", "_13456_", "_13457_", "_13458_",
  "_13459_", "_13460_", "_13461_", "_13462_", "_13463_", "_13464_",
  "_13465_", "_13466_", "_13467_", "_13468_", "_13469_", "_13470_",
  "_13471_", "_13472_", "_13942_", "_13945_", "_13950_", "_13952_",
  "_13953_", "_13954_", "_13955_", "_13956_", "_13957_", "_13958_",
  "_13959_", "_13963_", "_13964_", "_13966_", "_13967_", "_13968_",
  "_13970_", "_13971_", "_13973_", "_13974_", "_13975_", "_13980_",
  "_13981_", "_13982_", "_13984_", "_13985_", "_13989_", "_13992_",
  "_13994_", "_13995_", "_13996_", "_13997_", "_14000_", "_14003_",
  "_14005_", "_14006_", "_14007_", "_14008_", "_14009_", "_14012_",
  "_14017_", "_14020_", "_14021_", "_14022_", "_14023_", "_14024_",
  "_14028_", "_14031_", "_14032_", "_14033_", "_14035_", "_14036_",
  "_14040_", "_14043_", "_14044_", "_14045_", "_14047_", "_14048_",
  "_14052_", "_14055_", "_14056_", "_14057_", "_14059_", "_14060_",
  "_14061_", "_14062_", "_14065_", "_14066_", "_14067_", "_14069_",
  "_14070_", "_14074_", "_14077_", "_14078_", "_14079_", "_14081_",
  "_14082_", "_14086_", "_14089_", "_14090_", "_14091_", "_14093_",
  "_14094_", "_14095_", "_14096_", "_14099_", "_14100_", "_14101_",
  "_14102_", "_14103_", "_14104_", "_14105_", "_14106_", "_14107_",
  "_14108_", "_14109_", "_14110_", "_14111_", "_14112_", "_14113_",
  "_14115_", "_14116_", "_14117_", "_14120_", "_14124_", "_14127_",
  "_14128_", "_14129_", "_14132_", "_14133_", "_14134_", "_14135_",
  "_14136_", "_14138_", "_14139_", "_14140_", "_14141_", "rebuffer4311",
  "rebuffer4338", "rebuffer4351", "rebuffer4360", "rebuffer4362", "rebuffer5015", "rebuffer5020",
  "rebuffer5021", "rebuffer5022", "rebuffer5039", "rebuffer5183", "rebuffer5184", "rebuffer5185",
  "rebuffer5187", "rebuffer5189", "rebuffer5191", "rebuffer5192", "rebuffer5194", "rebuffer5195",
  "rebuffer5196", "rebuffer5226", "rebuffer5227", "rebuffer5233", "rebuffer5236", "rebuffer5237",
  "rebuffer5238", "rebuffer5239", "rebuffer5242", "rebuffer5243", "rebuffer5246", "rebuffer5247",
  "rebuffer5250", "rebuffer5251", "rebuffer5254", "rebuffer5255", "rebuffer5258", "rebuffer5260",
  "rebuffer5262", "rebuffer5264", "rebuffer5266", "rebuffer5267", "rebuffer5272", "rebuffer5306",
  "rebuffer5307", "rebuffer5309", "rebuffer5310", "rebuffer5311", "rebuffer5312", "rebuffer5313",
  "rebuffer5314", "rebuffer5315", "rebuffer5316", "rebuffer5317", "rebuffer5351", "rebuffer5352",
  "rebuffer5353", "rebuffer5354", "rebuffer5355", "rebuffer5461", "rebuffer5463", "rebuffer5746",
  "rebuffer5869", "rebuffer5959", "rebuffer5984", "rebuffer6327", "rebuffer6397", "rebuffer6402",
  "rebuffer6412", "rebuffer6415", "rebuffer6417", "rebuffer6419", "rebuffer6420", "rebuffer6421",
  "rebuffer6422", "rebuffer6423", "rebuffer6681", "rebuffer6683", "rebuffer7242", "rebuffer7293",
  "rebuffer7314", "rebuffer7480", "rebuffer7483", "rebuffer771", "rebuffer7722", "rebuffer773",
  "rebuffer7751", "rebuffer7752", "rebuffer7753", "rebuffer7755", "rebuffer783", "rebuffer788",
  "rebuffer789", "rebuffer790", "rebuffer794", "rebuffer795", "rebuffer796", "rebuffer800",
  "rebuffer8006", "rebuffer8008", "rebuffer8011", "rebuffer8012", "rebuffer8051", "rebuffer8555",
  "rebuffer8556", "rebuffer8559", "rebuffer8636", "rebuffer8637", "rebuffer8645", "rebuffer8940",
  "rebuffer8941", "rebuffer9017", "rebuffer9052", "rebuffer9097", "rebuffer9110", "rebuffer9111",
  "rebuffer9161", "rebuffer9162", "rebuffer9163", "rebuffer9164", "rebuffer9168", "rebuffer9187",
  # removed: end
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
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; scan_out is tied low in the RTL; the 1.1 registers are scan flops stitched into a clk_core chain by the ECO"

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
# bench of the copy, which checks HOLD and the held F through the registers.
# Its bit-exact reference of the averager (tb/spc_held_check.sv) reads the
# rate loop by hierarchical name and is left out, because the mutant harness
# flattens the design; make eco-bench-steer runs the bench with it.
[[extra_bench]]
top = "spc_steer_tb"
files = ["build/eco/src/tb/spc_tb_pkg.sv", "build/eco/src/tb/spc_reg_master.sv", "build/eco/src/tb/spc_steer_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lock +ppm=200", "+test=lock +ppm=-100", "+test=past +ppm=800", "+test=source +ppm=100",
            "+test=lost +ppm=-150", "+test=hold +ppm=100", "+test=unlocked +ppm=150", "+test=settling +ppm=-200",
            "+test=registers +ppm=50"]

# the ECO's own figures (from the frozen check): no released cell moves;
# cells added and nets rerouted are reported with no bound
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# Release 2.1: the chain partition of the power recovery of release 2.0,
# built in the copy made by make d21-src (d21/source.mk) with a build folder
# of its own. The locked limits, modes, crossings, port budgets, power
# settings and workload of release 2.0, with the copy's design description,
# constraints and layout, and a goal on the chain's power.
include = "signoff/spc_chain.limits.toml"
design = "build/d21/spc_chain.json"

[files]
synth = "build/d21/build/spc_chain/synth/synth.v"
def = "build/d21/build/spc_chain/final/final.def"
gds = "build/d21/build/spc_chain/final/final.gds"

[[mode]]
name = "func"
sdc = ["build/d21/src/flow/constraints/spc_chain.sdc"]

[[mode]]
name = "shift"
sdc = ["build/d21/src/flow/constraints/spc_chain.sdc"]

# the weight SRAMs sit at the top; the testbench of this level runs the whole design
[[macro]]
name = "fakeregfile_64x64"
model = ["build/d21/src/rtl/sram_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/d21/src/rtl/sram_models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; scan_out is tied low in the RTL; the spare groups' scan flops hold every input on their tie cells and join no chain"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is a pin of the partition by its interface, but the chain's scan chains need only scan_en"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "raw resets from the pins, each through its own two-flop reset synchronizer"

# capture FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray[*", "u_rx_fifo.read_gray[*"]
reason = "4-bit Gray pointers, each bit through a two-flop synchronizer, skew bounded to 800 ps"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.drop_gray[*"]
reason = "drop count, Gray-coded in the receive domain, each bit through a two-flop synchronizer, skew bounded to 800 ps"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_flag*", "u_rx_fifo.read_flag*", "u_rx_fifo.u_write_flag_sync.stage[1]*", "u_rx_fifo.u_read_flag_sync.stage[1]*"]
reason = "reset flags of the two FIFO sides and their echoes, single bits through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage[*"]
reason = "FIFO words are read only behind the synchronized write pointer, at least three core cycles after they were written"

# weight read-back in an order of its own (tb/spc_weight_order_tb.sv, added by
# d16/tb.patch): each ordered pair of the chains' SRAMs read at two different
# words in turn, then random words read back in a shuffled order, so that a
# read that loads the wrong SRAM or word shows; the bench of the top, as the
# design's own bench is
[[extra_bench]]
top = "spc_weight_order_tb"
files = ["build/d21/src/rtl/top/delay_line.sv", "build/d21/src/rtl/top/delay_ram.sv", "build/d21/src/rtl/top/out_stage.sv", "build/d21/src/rtl/top/rate_loop.sv", "build/d21/src/rtl/top/ref_gen.sv", "build/d21/src/rtl/top/reg_port.sv", "build/d21/src/rtl/top/spc_top.sv", "build/d21/src/rtl/top/weight_ram.sv",
         "build/d21/src/tb/spc_tb_pkg.sv", "build/d21/src/tb/spc_reg_master.sv", "build/d21/src/tb/spc_weight_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# outline of the derivative: 160 rows at the width of release 1.0
[[goal]]
figure = "die_area_um2"
max = 4116                         # 90.72 x 45.36 um

# port budgets of this level, derived from the top's paths in the constraints
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.180, 0.837]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rx_frame"
modes = ["func"]
input_ns = [0.180, 0.837]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wt_rdata*"
input_ns = [0.100, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wt_*"
output_ns = [-0.010, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# power of the chain at the workload, 20% under release 2.0's 7.74 mW
[[goal]]
figure = "power_mw"
max = 6.2

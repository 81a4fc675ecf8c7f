# mode: func or shift, from SIGNOFF_MODE, else from ::spc_mode, else func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::spc_mode]} {
  set sdc_mode $::spc_mode
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "spc_chain.sdc: unknown mode $sdc_mode"
}
set shift [expr {$sdc_mode eq "shift"}]

# clocks
if {$shift} {
  set core_period 10000
  set rx_period 10000
} else {
  set core_period 1000
  set rx_period 2034.5
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name rx_fclk -period $rx_period [get_ports rx_fclk]
set_clock_uncertainty -setup 60 [get_clocks rx_fclk]
set_clock_uncertainty -hold 8 [get_clocks rx_fclk]

# test mode
# scan_en and scan_mode are 0 in func and 1 in shift, which selects the scan path
set_case_analysis $shift [get_ports scan_en]
# scan_mode is held with scan_en so that test-only logic is timed in shift alone
set_case_analysis $shift [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# every output ends at a repair buffer of the top placed near the pin
# the driving cells are left out when timing views are written (::spc_views 1),
# since the view would add the slow corner's buffer to every arc
if {![info exists ::spc_views] || !$::spc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# receive lanes
# center-aligned DDR, valid from 180 ps before to 180 ps after each edge of
# rx_fclk (UI 1017 ps), counted from the rx_fclk pin. The top drives lanes and
# clock through matched buffers, so the window at this level is the die's.
set lanes [get_ports {rx_data* rx_frame}]
if {$shift} {
  set_input_delay {*}[at_mean_arrival rx_fclk] -max 2000 $lanes
  set_input_delay {*}[at_mean_arrival rx_fclk] -min 0 $lanes
} else {
  set_input_delay -clock rx_fclk -max 837 $lanes
  set_input_delay -clock rx_fclk -min 180 $lanes
  set_input_delay -clock rx_fclk -clock_fall -add_delay -max 837 $lanes
  set_input_delay -clock rx_fclk -clock_fall -add_delay -min 180 $lanes
}

# weight SRAM ports
# read data: 218 ps after the SRAM clock, 240 ps with the 10% derate of its
# typical-only view, plus 60 ps of wire and a repair buffer from the SRAM's pin
# edge to this level's north edge. The top clocks the SRAMs 40 to 80 ps ahead
# of this level's registers, so the earliest data is 196 - 80 = 116 ps, taken
# as 100.
set read_data [get_ports wt_rdata*]
if {$shift} {
  set_input_delay {*}[at_mean_arrival clk_core] -max 2000 $read_data
} else {
  set_input_delay {*}[at_mean_arrival clk_core] -max 300 $read_data
}
set_input_delay {*}[at_mean_arrival clk_core] -min 100 $read_data

# SRAM inputs need 50 ps of setup and 50 ps of hold. Setup: 50 ps, 80 ps of
# SRAM clock lead and 70 ps of wire and repair buffer give 200 ps. Hold: 50 ps
# less the least lead of 40 ps leaves 10 ps after the edge.
set sram_inputs [get_ports {wt_ren* wt_raddr* wt_wen* wt_waddr* wt_wdata* wt_wmask*}]
if {$shift} {
  set_output_delay {*}[at_mean_arrival clk_core] -max 2000 $sram_inputs
} else {
  set_output_delay {*}[at_mean_arrival clk_core] -max 200 $sram_inputs
}
set_output_delay {*}[at_mean_arrival clk_core] -min -10 $sram_inputs

# ports to and from top registers
# Every output leaves a register, so this level needs about 300 ps for
# clock-to-output and its own wire. The top's output stage sits north of the
# SRAM row, about 100 um away: 300 ps covers the wire, repair buffers around the
# SRAMs and its setup. Inputs come from top registers up to 350 um away in the
# west and take 500 ps. The top's clock-to-output and wire cover the 30 ps by
# which the two levels' port registers may differ, so hold counts from 0.
set near_outputs [get_ports {out_i* out_q* out_valid}]
set far_inputs [get_ports {agc_set* ref_sample* ref_slip cfg_req cfg_we cfg_addr* cfg_wdata*}]
if {$shift} {
  set_output_delay {*}[at_mean_arrival clk_core] -max 2000 $near_outputs
  set_input_delay {*}[at_mean_arrival clk_core] -max 2000 $far_inputs
} else {
  set_output_delay {*}[at_mean_arrival clk_core] -max 300 $near_outputs
  set_input_delay {*}[at_mean_arrival clk_core] -max 500 $far_inputs
}
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $near_outputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $far_inputs

# resets, scan, and outputs to the staging and the register port
# scan_in[0] and scan_out[0] carry the rx_fclk chain, bits 5:1 the clk_core chains
# The staging and the register port lie up to 350 um away, and the staging
# subtracts ref_delay from its sample count after the pin: 650 ps.
if {$shift} {
  set input_delay 2000
  set output_delay 2000
} else {
  set input_delay 500
  set output_delay 650
}
set core_inputs [get_ports {core_rst_n scan_en scan_mode scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $input_delay $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_inputs
set rx_inputs [get_ports {rx_rst_n scan_in[0]}]
set_input_delay {*}[at_mean_arrival rx_fclk] -max $input_delay $rx_inputs
set_input_delay {*}[at_mean_arrival rx_fclk] -min 0 $rx_inputs
set core_outputs [get_ports {ref_take ref_waited cfg_ack cfg_rdata* chain_enable ref_delay* scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}[at_mean_arrival clk_core] -max $output_delay $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_outputs
set_output_delay {*}[at_mean_arrival rx_fclk] -max $output_delay [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival rx_fclk] -min 0 [get_ports {scan_out[0]}]

# asynchronous inputs
# the raw resets only reach the first stage of their reset synchronizer,
# bounded by one period of that clock in the mode
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_reset.stage[0]*}]
# hold is meaningless on an asynchronous reset, which is at least 32 ns long
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n] -to [get_cells {u_rx_reset.stage[0]*}]
# hold is meaningless on an asynchronous reset, which is at least 32 ns long
set_false_path -hold -from [get_ports rx_rst_n]

# capture FIFO crossings
set chain_path ""
set chain_rx_clock rx_fclk
source flow/constraints/spc_chain_crossings.sdc

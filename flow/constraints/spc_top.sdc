# mode: func or shift, from SIGNOFF_MODE, else from ::spc_mode, else func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::spc_mode]} {
  set sdc_mode $::spc_mode
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "spc_top.sdc: unknown mode $sdc_mode"
}
set shift [expr {$sdc_mode eq "shift"}]

# clocks
if {$shift} {
  set core_period 10000
  set rx_period 10000
  set cfg_period 10000
} else {
  set core_period 1000
  set rx_period 2034.5
  set cfg_period 4000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

for {set c 0} {$c < 4} {incr c} {
  create_clock -name rx_fclk$c -period $rx_period [get_ports rx_fclk$c]
  set_clock_uncertainty -setup 60 [get_clocks rx_fclk$c]
  set_clock_uncertainty -hold 8 [get_clocks rx_fclk$c]
}

create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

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

# the SRAMs have a typical view only, so their delays carry 10%
foreach sram {fakeregfile_64x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
  set_timing_derate -early -cell_delay 0.90 [get_cells -filter "ref_name == $sram" *]
  set_timing_derate -late -cell_delay 1.10 [get_cells -filter "ref_name == $sram" *]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

if {$shift} {
  set port_delay 2000
} else {
  set port_delay 500
}

# receive lanes
# center-aligned DDR, valid from 180 ps before to 180 ps after each edge of
# rx_fclk<c> (UI 1017 ps), counted from the forwarded clock at its pin
for {set c 0} {$c < 4} {incr c} {
  set lanes [get_ports [list rx_data$c* rx_frame$c]]
  if {$shift} {
    set_input_delay {*}[at_mean_arrival rx_fclk$c] -max 2000 $lanes
    set_input_delay {*}[at_mean_arrival rx_fclk$c] -min 0 $lanes
    # The tester holds every lane constant while it shifts (here 0), so the
    # lane capture flops only pass the scan chain on. The lanes stay matched
    # to rx_fclk<c> for the functional mode, which times them.
    set_case_analysis 0 $lanes
  } else {
    set_input_delay -clock rx_fclk$c -max 837 $lanes
    set_input_delay -clock rx_fclk$c -min 180 $lanes
    set_input_delay -clock rx_fclk$c -clock_fall -add_delay -max 837 $lanes
    set_input_delay -clock rx_fclk$c -clock_fall -add_delay -min 180 $lanes
  }
}

# receive resets and the scan ports of the receive chains
for {set c 0} {$c < 4} {incr c} {
  set bit [expr {6 * $c}]
  set rx_inputs [get_ports [list rx_rst_n$c scan_in\[$bit\]]]
  set_input_delay {*}[at_mean_arrival rx_fclk$c] -max $port_delay $rx_inputs
  set_input_delay {*}[at_mean_arrival rx_fclk$c] -min 0 $rx_inputs
  set_output_delay {*}[at_mean_arrival rx_fclk$c] -max $port_delay [get_ports scan_out\[$bit\]]
  set_output_delay {*}[at_mean_arrival rx_fclk$c] -min 0 [get_ports scan_out\[$bit\]]
}

# select inputs and cleaned samples
set select [get_ports agc_set*]
set samples [get_ports {out_i* out_q* out_valid*}]
if {$shift} {
  set_input_delay {*}[at_mean_arrival clk_core] -max 2000 $select
  set_output_delay {*}[at_mean_arrival clk_core] -max 2000 $samples
} else {
  set_input_delay {*}[at_mean_arrival clk_core] -max 400 $select
  set_output_delay {*}[at_mean_arrival clk_core] -max 450 $samples
}
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $select
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $samples

# core reset, aggressor and scan ports of the clk_core chains
# scan ports [6c+5:6c+1] carry chain c's clk_core chains, [26:24] the top's
set core_inputs [get_ports {core_rst_n agg_in scan_en scan_mode}]
set core_outputs {}
for {set bit 0} {$bit < 27} {incr bit} {
  if {$bit >= 24 || $bit % 6 != 0} {
    lappend core_inputs [get_ports scan_in\[$bit\]]
    lappend core_outputs [get_ports scan_out\[$bit\]]
  }
}
set_input_delay {*}[at_mean_arrival clk_core] -max $port_delay $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $port_delay $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_outputs

# register port
set port_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 2000 $port_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $port_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max 2000 $port_outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $port_outputs

# cfg_rst_n and the scan ports [27] of the top's cfg_clk chain
set cfg_inputs [get_ports {cfg_rst_n scan_in[27]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max $port_delay $cfg_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 $cfg_inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max $port_delay [get_ports {scan_out[27]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_out[27]}]

# asynchronous inputs
# Raw resets reach the reset synchronizers of this level and of the chains,
# and agg_in its three-flop synchronizer. Each is bounded by one period of
# the clock that takes it, in the mode. The bound of core_rst_n and agg_in
# starts at their port budget, which counts from the mean clock arrival at
# the registers and so keeps the tree's latency, so one period is added to
# that budget.
set_max_delay [expr {$core_period + $port_delay}] -ignore_clock_latency -from [get_ports {core_rst_n agg_in}]
# hold is meaningless on an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n agg_in}]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# hold is meaningless on an asynchronous reset, which is at least 32 ns long
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n*]
# hold is meaningless on an asynchronous reset, which is at least 32 ns long
set_false_path -hold -from [get_ports rx_rst_n*]

# register port, cfg_clk to clk_core
# the request is a level through a two-flop synchronizer, bounded by one
# clk_core period
set request_sync [get_cells {u_reg_port.u_request_sync.stage[0]*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# The held write, address and data registers are stable while the request is
# up and are taken one clk_core cycle after it has crossed, so one clk_core
# period bounds them.
set transfer [get_cells u_reg_port.transfer_*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $transfer
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to $transfer

# register port, clk_core to cfg_clk
# acknowledge, the core-side reset and the core side's request block are
# levels through two-flop synchronizers, bounded by one cfg_clk period
set cfg_syncs [get_cells {u_reg_port.u_acknowledge_sync.stage[0]* u_reg_port.u_core_reset_sync.stage[0]* u_reg_port.u_request_reset_sync.stage[0]*}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_core] -to $cfg_syncs
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to $cfg_syncs

# read data are loaded as the acknowledge rises and taken by cfg_clk after
# the acknowledge has crossed, so one cfg_clk period bounds them
set read_data [get_cells u_reg_port.reg_rdata*]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_core] -to $read_data
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to $read_data

# Release 1.2, metal-only ECO of release 1.1's routed top: every cell stays
# where it is, and only connections change. The delay-range check is built
# from spare gates, clock sinks of the late clk_core leaves move to leaves
# chosen by arrival and load, and the top's clk_core scan chains are cut and
# joined to equal lengths. The wires of every changed net are taken off and
# the changed nets are routed globally.
source flow/scripts/util.tcl
source flow/scripts/corners_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_top.tcl
source eco/scripts/eco_lib.tcl
source eco12/scripts/eco12_lib.tcl

set ::clock_tree_built 1
read_db $::env(INPUT_DB)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
read_spef $::env(INPUT_SPEF)
set block [ord::get_db_block]
set stage $::env(STAGE_DIR)

report_corner_slack $stage/before_slack.txt
set before [timing_figures]
set pins_before [eco_net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set eco12_pool [eco12_spares]
set eco12_used {}
set eco12_serial 0
global_route -start_incremental

# delay range: a DELAY write above DELAY_MAX gets bits 5:3 set as it is taken
# into transfer_wdata, so that the chain refuses it
set delay_max $::env(ECO12_DELAY_MAX)
set eco12_literals [dict create]
foreach group {hold_addr hold_wdata} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set inst [eco_find_inst "u_reg_port.${group}\[$bit\]\$_DFFE_PP_"]
    if {$inst eq "NULL"} {
      eco12_fail "no register u_reg_port.${group}\[$bit\]"
    }
    foreach item [eco12_register_nets $inst] {
      lassign $item net polarity
      if {![dict exists $eco12_literals $group$bit $polarity]} {
        dict set eco12_literals $group$bit $polarity $net
      }
    }
  }
}
# the address of DELAY, 0x381 within a chain's field; a cleared bit is the
# literal of the complement
foreach bit {6 5 4 3 2 1} {
  dict for {polarity net} [dict get $eco12_literals hold_addr$bit] {
    dict set eco12_literals nhold_addr$bit [expr {1 - $polarity}] $net
  }
}
set address {}
foreach bit {9 8 7 6 5 4 3 2 1 0} value {1 1 1 0 0 0 0 0 0 1} {
  lappend address [list lit [expr {$value ? "hold_addr$bit" : "nhold_addr$bit"}]]
}
set data [eco12_greater [lmap bit {9 8 7 6 5 4 3 2 1 0} {string cat hold_wdata $bit}] $delay_max]
set over [eco12_flatten [list and {*}$address $data]]
puts "eco12: delay range: DELAY_MAX $delay_max, over = $over"
# the gates go to the spares nearest the hold registers, whose nets drive
# the long wires, and the result is inverted by a spare inverter for the drive
set sx 0.0
set sy 0.0
foreach group {hold_addr hold_wdata} {
  for {set bit 0} {$bit < 10} {incr bit} {
    lassign [eco12_location [eco_find_inst "u_reg_port.${group}\[$bit\]\$_DFFE_PP_"]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
}
set anchor [list [expr {$sx / 20}] [expr {$sy / 20}]]
set over_low [eco12_map $over 0 $anchor eco12_delay_over]
set over_net [eco12_gate inv [list $over_low] [eco12_net_location $over_low] eco12_delay_over "delay range: over"]

# the capture mux of transfer_wdata[5:3] gets (over and start) ored in
foreach bit {3 4 5} {
  set register [eco_find_inst "u_reg_port.transfer_wdata\[$bit\]\$_DFFE_PP_"]
  set d_net [[eco_iterm $register D] getNet]
  set buffer [[eco12_driver $d_net] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    eco12_fail "transfer_wdata\[$bit\]: D is driven by [[$buffer getMaster] getName], not a buffer"
  }
  set mux_net [[eco_iterm $buffer A] getNet]
  set mux [[eco12_driver $mux_net] getInst]
  if {![regexp {^AO32} [[$mux getMaster] getName]]} {
    eco12_fail "transfer_wdata\[$bit\]: the capture mux is a [[$mux getMaster] getName]"
  }
  # A1 A2 A3 keep the register, B1 B2 take hold_wdata when start (B2) is high
  set start [[eco_iterm $mux B2] getNet]
  set marked [eco12_gate mux [list $mux_net $mux_net $over_net $start] [eco12_location $mux] "eco12_delay_mark_$bit" "delay range: transfer_wdata\[$bit\] | over & start"]
  eco12_move_pin [eco_iterm $buffer A] $marked
}

# clock sinks to other leaves, under a guard on the endpoints near their
# limits. The routed slacks and leaf arrivals come from 1.1's extraction, and
# the moves are judged by the change of the placement estimate.
set clock_leaves [eco12_clock_leaves]
set routed_arrivals [eco12_leaf_arrivals $clock_leaves]
set routed_slacks [eco12_watch $::env(ECO12_WATCH_SETUP) $::env(ECO12_WATCH_HOLD)]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set estimated_arrivals [eco12_leaf_arrivals $clock_leaves]
set estimated_slacks [dict create]
dict for {name slacks} $routed_slacks {
  set pin [get_pins $name]
  dict set estimated_slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set offsets [dict create]
dict for {name item} $routed_arrivals {
  dict set offsets $name [expr {[lindex $item 1] - [lindex [dict get $estimated_arrivals $name] 1]}]
}
puts "eco12: clock: [dict size $routed_slacks] endpoints watched"
eco12_move_clocks $::env(ECO12_EARLY_REGISTERS) $::env(ECO12_EARLY_SHIFT) $offsets $routed_slacks $estimated_slacks \
  [list $::env(ECO12_SETUP_FLOOR) $::env(ECO12_HOLD_FLOOR) $::env(ECO12_SCAN_FLOOR) \
  [eco12_fixable_inputs $routed_slacks $::env(ECO12_HOLD_REACH) $::env(ECO12_HOLD_FAR_REACH) \
  $::env(ECO12_HOLD_FREE_SLACK)]] $::env(ECO12_LEAF_LIMIT) \
  $::env(ECO12_LEAF_CAP) $::env(ECO12_LEAF_REACH) $::env(ECO12_CLOCK_ROUNDS) $::env(ECO12_CLOCK_TRIES) $stage/rehung.txt

# scan chains of clk_core to equal lengths
eco12_balance_chains $::env(ECO12_SCAN_CHAINS) clk_core $stage/scan_chains.txt

# what was used, and what changed
set out [open $stage/spares_used.txt w]
puts $out "# instance master x_um y_um use"
foreach item $eco12_used {
  puts $out [join $item "\t"]
}
close $out
set out [open $stage/spares_left.txt w]
dict for {kind insts} $eco12_pool {
  foreach inst $insts {
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[join [eco12_location $inst] \t]"
  }
}
close $out

set cells_after {}
foreach inst [$block getInsts] {
  lappend cells_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[lsort $cells_before] ne [lsort $cells_after]} {
  eco12_fail "a cell was added, removed, moved or changed"
}

set touched [eco_changed_nets $pins_before]
set out [open $stage/touched.txt w]
puts $out [join $touched \n]
close $out
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
set guided 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "eco12: spares used [llength $eco12_used], cells unchanged ([llength $cells_after])"
puts "eco12: [llength $touched] nets with changed pins, $destroyed of them had wires, $guided have global routes"

write_stage $stage edit

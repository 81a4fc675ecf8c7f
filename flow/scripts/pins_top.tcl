# receive ports straight under the chains' receive pins, each with its port
# buffer in the band below the chain
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffer_width [dbu_to_um [$buffer_master getWidth]]
set band_y [expr {$core_y + $row_height}]
set band_orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [um $band_y]} {
    set band_orient [$row getOrient]
  }
}
set placed {}
set lane_x {}
dict for {chain inst} $chains {
  foreach mterm [$chain_master getMTerms] {
    if {![regexp {^rx_(data|frame|fclk|rst_n)(\[\d+\])?$} [$mterm getName] -> kind bit]} {
      continue
    }
    set port "rx_$kind$chain$bit"
    set box [$mterm getBBox]
    set x [expr {[dict get $chain_x $chain] + [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
    lappend placed $port
    dict lappend lane_x $chain $x

    set name [regsub -all {[\[\]]} $port _]
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] \
      -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_buffer -net_name ${name}_buffered]
    set buffer [$block findInst [get_full_name $buffer]]
    set buffer_x [expr {$core_x + round(($x - $buffer_width / 2 - $core_x) / 0.054) * 0.054}]
    $buffer setOrient $band_orient
    $buffer setLocation [um $buffer_x] [um $band_y]
    $buffer setPlacementStatus FIRM
  }
}
puts "pins: [llength $placed] receive ports on the south edge, each with a buffer in the band"

# Each chain's scan ports stand on the south edge west of its receive ports,
# in and out of each scan chain side by side, so that the scan wires of the
# far chains no longer cross the die from the west edge.
set chain_scans 0
foreach mterm [$chain_master getMTerms] {
  incr chain_scans [string match {scan_in\[*} [$mterm getName]]
}
set scan_ports {}
foreach spec $::env(SCAN_BLOCKS) {
  lassign [split $spec :] name base
  regexp {(\d+)$} $name -> chain
  set x [expr {[tcl::mathfunc::min {*}[dict get $lane_x $chain]] - $::env(SCAN_PIN_GAP)}]
  for {set bit [expr {$base + $chain_scans - 1}]} {$bit >= $base} {incr bit -1} {
    foreach port [list "scan_out\[$bit\]" "scan_in\[$bit\]"] {
      place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
      set x [expr {$x - $::env(SCAN_PIN_PITCH)}]
      lappend scan_ports $port
    }
  }
}
puts "pins: [llength $scan_ports] scan ports of the chains on the south edge, beside their receive ports"

# clock and reset at the north centre
set centre [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk_core -layer M5 -location [list $centre $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$centre + 1.92}] $die_height] -force_to_die_boundary

# outputs and weight-set select above their chain
dict for {chain inst} $chains {
  set names {}
  foreach pattern [list "out_i$chain\\\[*" "out_q$chain\\\[*" "out_valid$chain" "agc_set$chain\\\[*"] {
    set names [concat $names [ports_matching $pattern]]
  }
  set x0 [dict get $chain_x $chain]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $x0 [expr {$x0 + $chain_width}]]
}

# register port, aggressor input, scan controls and the top's own scan ports
# on the west edge, beside reg_port
set names {}
foreach pattern {reg_* cfg_clk cfg_rst_n agg_in scan_*} {
  foreach port [ports_matching $pattern] {
    if {$port ni $scan_ports} {
      lappend names $port
    }
  }
}
set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $sram_y [expr {$die_height - 1}]]

place_pins -hor_layers M4 -ver_layers M5

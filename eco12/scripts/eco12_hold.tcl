# Hold repair of the routed 1.2 ECO in metal only: a scan input whose hold
# slack at the fast corner lies under the target takes its data through a
# pair of spare inverting gates (an inverter, or a NAND2 or NOR2 with its
# inputs joined) placed near the register that drives it. The touched nets are routed again,
# and the stage reports the slack before and after.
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
set target $::env(ECO12_HOLD_TARGET)

set pins_before [eco_net_pins]
set eco12_pool [eco12_spares]
set eco12_used {}
set eco12_serial 100
# spares that the edit stage used stay with it
set taken [dict create]
set stream [open $::env(ECO12_SPARES_USED)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(spare_\S+)} $line -> name]} {
    dict set taken $name 1
  }
}
close $stream
dict for {kind insts} $eco12_pool {
  dict set eco12_pool $kind [lmap inst $insts {expr {[dict exists $taken [$inst getName]] ? [continue] : $inst}}]
}

global_route -start_incremental
set out [open $stage/hold_fixes.txt w]
puts $out "# pin slack_ps first second"
set fixed 0
set left {}
foreach path [find_timing_paths -corner fast -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set name [get_full_name $pin]
  if {![regexp {^(.*)/SI$} $name -> owner]} {
    lappend left [format "%s %.1f (not a scan input)" $name $slack]
    continue
  }
  set inst [eco_find_inst $owner]
  set iterm [eco_iterm $inst SI]
  set net [$iterm getNet]
  # the pair sits by the register that drives the scan input, so that its
  # output, not that register's, drives the wire
  set place [eco12_net_location $net]
  # a buffered copy of the same net, where the design has one, delays the
  # input without a spare
  set copy ""
  set queue [list [list $net 0]]
  while {[llength $queue] > 0 && $copy eq ""} {
    lassign [lindex $queue 0] current depth
    set queue [lrange $queue 1 end]
    foreach load [$current getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        continue
      }
      set output [[$cell findITerm Y] getNet]
      if {$output ne "NULL" && $copy eq ""} {
        set copy $output
      }
      if {$depth < 2} {
        lappend queue [list $output [expr {$depth + 1}]]
      }
    }
  }
  if {$copy ne "" && $slack > $::env(ECO12_HOLD_COPY_FLOOR)} {
    eco12_move_pin $iterm $copy
    puts $out [format "%s %.1f copy %s" $name $slack [$copy getName]]
    incr fixed
    continue
  }

  # a driver with setup slack to spare can take the longer wire to a farther
  # pair
  set reach $::env(ECO12_HOLD_REACH)
  set driver [[eco12_driver $net] getInst]
  if {[eco12_pin_slack $driver [[[eco12_driver $net] getMTerm] getName]] >= $::env(ECO12_HOLD_FREE_SLACK)} {
    set reach $::env(ECO12_HOLD_FAR_REACH)
  }
  set free 0
  foreach kind {inv nand2 nor2} {
    foreach spare [dict get $eco12_pool $kind] {
      if {[eco12_distance $place [eco12_location $spare]] <= $reach} {
        incr free
      }
    }
  }
  if {$free < 2} {
    lappend left [format "%s %.1f (no spare pair within %s um)" $name $slack $reach]
    continue
  }
  set first [eco12_inverter $net $place "eco12_hold_[incr eco12_serial]" "hold delay of $name, first" $reach]
  set second [eco12_inverter $first $place "eco12_hold_[incr eco12_serial]" "hold delay of $name, second" $reach]
  eco12_move_pin $iterm $second
  puts $out [format "%s %.1f %s %s" $name $slack [lindex [lindex $eco12_used end-1] 0] [lindex [lindex $eco12_used end] 0]]
  incr fixed
}
close $out
puts "eco12: hold: $fixed scan inputs under $target ps delayed by spare inverter pairs"
foreach item $left {
  puts "eco12: hold: left as it is: $item"
}
set out [open $stage/spares_used.txt w]
puts $out "# instance master x_um y_um use"
foreach item $eco12_used {
  puts $out [join $item "\t"]
}
close $out

set touched [eco_changed_nets $pins_before]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $stage/route_drc.rpt -droute_end_iter 64
global_connect
check_placement
set markers [count_markers $stage/drc.rpt]
puts "eco12: hold: [llength $touched] nets routed again, router markers $markers"

write_stage $stage hold

extract_routed $stage/hold.spef
report_corner_slack $stage/clock_slack.txt
report_worst_paths $stage/worst_paths.txt
report_clock_plan $stage/clock_plan.txt
if {$markers > 0} {
  flow_fail "eco12: hold: $markers router markers, see $stage/drc.rpt"
}

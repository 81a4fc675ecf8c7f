source flow/scripts/util.tcl
source flow/scripts/corners.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_checks.tcl

read_db [file dirname $::env(STAGE_DIR)]/route/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::platform/rcx_patterns.rules

# parasitics: sign-off's own where a run left them, else extracted here
# A sign-off run's SPEF fits only a routed layout that the last ECO round
# left unchanged, since this stage starts from the routed database.
proc load_parasitics {} {
  set folder $::env(ECO_SPEF_DIR)
  if {$folder ne "" && [file exists $folder/$::env(ECO_SPEF_SLOW)]} {
    read_spef -corner slow $folder/$::env(ECO_SPEF_SLOW)
    read_spef -corner fast $folder/$::env(ECO_SPEF_FAST)
    puts "eco: parasitics of $folder"
  } else {
    extract_for_timing
    puts "eco: parasitics extracted"
  }
}
load_parasitics
report_corner_slack $::env(STAGE_DIR)/before_slack.txt

# slew on the trees of scan_en and scan_mode
# Case analysis holds both ports in either mode, so the timer gives their
# buffer trees no slew, while sign-off judges every pin. The count and its
# repair are made with the case lifted.
proc lift_case {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
proc hold_case {} {
  set_case_analysis [expr {$::spc_mode eq "shift"}] [get_ports {scan_en scan_mode}]
}
proc held_tree_misses {} {
  lift_case
  set count [sta::max_slew_violation_count]
  hold_case
  return $count
}
set slew_misses [held_tree_misses]
puts "eco: $slew_misses pins over their slew limit with scan_en and scan_mode free"

proc misses {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
  return [expr {$setup < 0 || $hold < $::env(HOLD_MARGIN)}]
}

# one round of repair on the routed layout, with only new and resized cells
# free to move
set timing_misses [misses]
if {$timing_misses || $slew_misses > 0} {
  set block [ord::get_db_block]
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  if {$slew_misses > 0} {
    lift_case
    repair_design
    hold_case
  }
  if {$timing_misses} {
    repair_timing -setup -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
  }
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/eco_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  puts "eco: setup met and hold within its margin, the routed layout passes unchanged"
}

write_stage $::env(STAGE_DIR) eco
puts "eco: [count_markers $::env(STAGE_DIR)/drc.rpt] routing markers"
extract_for_timing
report_corner_slack $::env(STAGE_DIR)/clock_slack.txt
set slew_misses [held_tree_misses]
if {$slew_misses > 0} {
  flow_fail "$slew_misses pins over their slew limit with scan_en and scan_mode free, after the round"
}

# Release 1.1 ECO, third stage: rounds of timing repair of the new cells on
# the extracted wires of the routed ECO, as the flow's eco_top.tcl does for
# the release, with every released cell held and locked; the changed nets are
# routed again (globally, then in detail) and the fill is laid anew. A round
# is taken back if it made timing worse, left router markers or gained
# nothing, and the rounds end there.
source flow/scripts/util.tcl
source $::env(ECO_TOOL_HOOKS)
source flow/scripts/corners_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_top.tcl
source eco/scripts/eco_lib.tcl

set ::clock_tree_built 1
read_db $::env(INPUT_DB)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]
set stage $::env(STAGE_DIR)

# released cells: held and locked; new cells and their nets free
set released [dict create]
set stream [open $::env(ECO_RELEASED)]
foreach name [split [read $stream] \n] {
  if {$name ne ""} {
    dict set released $name 1
  }
}
close $stream
set removed_names {}
set stream [open $::env(ECO_REMOVED)]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    lappend removed_names [lindex [split $line \t] 0]
  }
}
close $stream

extract_routed $stage/before.spef
report_corner_slack $stage/before_slack.txt
set before [timing_figures]
eco_report_failing $stage/before_failing.txt

# rounds of repair, each taken back if it made timing
# worse, left router markers or gained nothing; the rounds end there
proc eco_worse {before after} {
  set worse {}
  dict for {figure value} $before {
    set now [dict get $after $figure]
    set floor [expr {[string match hold* $figure] ? min(0.0, $value) : $value}]
    if {$now < $floor - 0.1} {
      lappend worse [format "%s %.1f to %.1f ps" $figure $value $now]
    }
  }
  return $worse
}

set rounds_kept 0
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  eco_trial_begin
  remove_fillers
  global_route -start_incremental
  set pins_before [eco_net_pins]
  set new_cells {}
  set held {}
  set free_nets [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $released [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    } else {
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set free_nets [$iterm getNet] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  eco_repair_price $::env(ECO_AREA_PER_PERIOD)
  set kept [eco_lock $new_cells]
  repair_design
  repair_timing -setup -skip_cell_moves -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)
  eco_unlock $kept repair
  eco_release $held
  eco_rename_reused $released $removed_names
  set made [eco_new_insts $released]
  eco_place_new $made "repair round $round"

  set touched [eco_changed_nets $pins_before]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage/route_drc.rpt -droute_end_iter 64
  filler_placement $::env(FILL_CELLS)
  global_connect
  set markers [count_markers $stage/drc.rpt]
  extract_routed $stage/round.spef
  set after [timing_figures]
  set worse [eco_worse $before $after]
  if {$markers > 0} {
    lappend worse "$markers router markers"
  }
  set gain [expr {[dict get $after setup] - [dict get $before setup] + \
    ([dict get $after setup_total] - [dict get $before setup_total]) / 10.0}]
  if {[llength $worse] > 0 || $gain < 0.5} {
    puts [format "eco: repair round %d taken back: %s" $round \
      [expr {[llength $worse] > 0 ? [join $worse {, }] : [format "gain %.1f ps" $gain]}]]
    eco_trial_end 0
    break
  }
  eco_trial_end 1
  incr rounds_kept
  puts [format "eco: repair round %d kept, %d nets with changed pins, setup %.1f to %.1f ps (total %.1f to %.1f), hold %.1f to %.1f ps" \
    $round [llength $touched] [dict get $before setup] [dict get $after setup] \
    [dict get $before setup_total] [dict get $after setup_total] \
    [expr {min([dict get $before hold_slow], [dict get $before hold_fast])}] \
    [expr {min([dict get $after hold_slow], [dict get $after hold_fast])}]]
  set before $after
}
puts "eco: $rounds_kept repair rounds kept"

check_placement
puts "eco: router markers [count_markers $stage/drc.rpt]"
# The database is written before extraction, which drops the router's patches.
write_stage $stage repair
extract_routed $stage/repair.spef
report_corner_slack $stage/clock_slack.txt
report_worst_paths $stage/worst_paths.txt
eco_report_failing $stage/failing.txt
report_clock_plan $stage/clock_plan.txt

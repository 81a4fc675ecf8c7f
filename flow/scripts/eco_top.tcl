source flow/scripts/util.tcl
source flow/scripts/corners_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_top.tcl

set ::clock_tree_built 1
read_stage $::env(INPUT_DEF)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_(trunk|chain|sram|delay|pad)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
extract_routed $::env(STAGE_DIR)/before.spef
report_corner_slack $::env(STAGE_DIR)/before_slack.txt
report_worst_paths $::env(STAGE_DIR)/before_paths.txt
set before [timing_figures]

# repair on extracted wires; fill makes way for the new cells
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter 64

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set markers [count_markers $::env(STAGE_DIR)/drc.rpt]
puts "eco: router markers $markers"

# The database is written before extraction, which drops the router's
# patches, and is replaced by the input when the round made timing worse.
write_stage $::env(STAGE_DIR) eco
extract_routed $::env(STAGE_DIR)/eco.spef
set after [timing_figures]
set worse {}
dict for {figure value} $before {
  if {[dict get $after $figure] < $value - 0.1} {
    lappend worse [format "%s %.1f to %.1f ps" $figure $value [dict get $after $figure]]
  }
}
if {$markers > 0} {
  lappend worse "$markers router markers"
}
if {[llength $worse] > 0} {
  puts "eco: round reverted, [join $worse {, }]"
  set input [file rootname $::env(INPUT_DEF)]
  foreach {from to} [list $input.odb eco.odb $input.def eco.def $input.v eco.v \
      $::env(STAGE_DIR)/before.spef eco.spef $::env(STAGE_DIR)/before_slack.txt clock_slack.txt \
      $::env(STAGE_DIR)/before_paths.txt worst_paths.txt [file dirname $input]/clock_plan.txt clock_plan.txt] {
    file copy -force $from $::env(STAGE_DIR)/$to
  }
  exit
}
puts [format "eco: round kept, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  [dict get $before setup] [dict get $after setup] \
  [expr {min([dict get $before hold_slow], [dict get $before hold_fast])}] \
  [expr {min([dict get $after hold_slow], [dict get $after hold_fast])}]]
report_corner_slack $::env(STAGE_DIR)/clock_slack.txt
report_worst_paths $::env(STAGE_DIR)/worst_paths.txt
report_clock_plan $::env(STAGE_DIR)/clock_plan.txt

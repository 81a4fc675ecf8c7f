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
set_extraction_rules_file $::platform/rcx_patterns.rules
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clk_(trunk|chain|sram|delay|pad)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# global route
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
puts "route: [exec grep -c . $::env(STAGE_DIR)/congestion.rpt] lines of congestion report"
estimate_parasitics -global_routing
report_corner_slack $::env(STAGE_DIR)/global_slack.txt

# The placement's estimate of the clock runs 25 to 35 ps over the routed
# arrivals, but not evenly: the trunk gains more than the register tree. The
# pads of every branch are sized again on the global routes.
foreach branch [clock_targets [register_roots]] {
  trim_branch {*}$branch
}

# The same lift of the case as in the clock-tree stage, now with the wires of
# the global route, on the nets of scan_en and scan_mode alone: scan_mode
# crosses the die to the four chains. A repair of every net on global routes
# buffered up to 9,800 nets that met their limits, and their congestion moved
# the clock trunk's routes by up to 30 ps, so the other nets are held.
set block [ord::get_db_block]
set scan_nets {}
set pending [lmap port {scan_en scan_mode} {[$block findBTerm $port] getNet}]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net in $scan_nets} {
    continue
  }
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && $net ni $scan_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach net $held {
  $net setDoNotTouch 0
}
puts "route: design repair on [llength $scan_nets] nets of scan_en and scan_mode"
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $::env(STAGE_DIR)/global_repaired_slack.txt

# detailed route
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_end_iter 64

# fill
# The placement blockages of the floorplan (SRAM halos, channels) served
# placement alone. They are removed so that fill covers every row, and so
# that the taps under the halos pass the placement check.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set markers [count_markers $::env(STAGE_DIR)/drc.rpt]
puts "route: router markers $markers"
if {$markers > 0} {
  flow_fail "$markers router markers, see $::env(STAGE_DIR)/drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_stage $::env(STAGE_DIR) route

extract_routed $::env(STAGE_DIR)/route.spef
report_corner_slack $::env(STAGE_DIR)/clock_slack.txt
report_worst_paths $::env(STAGE_DIR)/worst_paths.txt
report_clock_plan $::env(STAGE_DIR)/clock_plan.txt
report_design_area

# Release 1.1 ECO, second stage: detailed routing of the nets that the first
# stage changed (the others keep their wires), fill, and the checks of the
# routed layout. The flow's finish script (flow/scripts/finish_top.tcl)
# follows on this stage's DEF.
source flow/scripts/util.tcl
source flow/scripts/corners_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_top.tcl

set ::clock_tree_built 1
read_db $::env(INPUT_DB)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set stage $::env(STAGE_DIR)

set guided 0
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unwired
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
}
puts "route: $unwired nets without wires, $guided of them with global routes"
if {$guided < $unwired} {
  flow_fail "route: [expr {$unwired - $guided}] unwired nets have no global route; run the edit stage again"
}

detailed_route -output_drc $stage/route_drc.rpt -droute_end_iter 64

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set markers [count_markers $stage/drc.rpt]
puts "route: router markers $markers"

# The database is written before extraction, which drops the router's patches.
write_stage $stage route

extract_routed $stage/route.spef
report_corner_slack $stage/clock_slack.txt
report_worst_paths $stage/worst_paths.txt
report_clock_plan $stage/clock_plan.txt
report_design_area
if {$markers > 0} {
  flow_fail "route: $markers router markers, see $stage/drc.rpt"
}

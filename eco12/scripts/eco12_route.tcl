# detailed routing of the nets that the edit stage changed, the others
# keeping their wires; no fill is placed, since every cell of 1.1 and its
# fill stay as they are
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

set unwired 0
set guided 0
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
  flow_fail "route: [expr {$unwired - $guided}] unwired nets have no global route"
}

detailed_route -output_drc $stage/route_drc.rpt -droute_end_iter 64
global_connect
check_placement
set markers [count_markers $stage/drc.rpt]
puts "route: router markers $markers"

write_stage $stage route

extract_routed $stage/route.spef
report_corner_slack $stage/clock_slack.txt
report_worst_paths $stage/worst_paths.txt
report_clock_plan $stage/clock_plan.txt
if {$markers > 0} {
  flow_fail "route: $markers router markers, see $stage/drc.rpt"
}

source flow/scripts/util.tcl
source flow/scripts/corners.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_checks.tcl

# The constraints are read afresh behind the tree, so that every port budget
# counts from the tree's mean arrival and none from the ideal clock is left.
read_db $::env(STAGE_DIR)/tree.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set row_height [[find_site $::env(PLACE_SITE)] getHeight]
set core [$block getCoreArea]

estimate_parasitics -placement
report_clock_trees $::env(STAGE_DIR)/clock_trees_before_repair.txt

# repair at both corners
repair_design
repair_timing -setup -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# lane delays
# Each lane runs from its pin through delay buffers and a skew gate to its
# port buffer. The skew gate, an AND3 with two inputs tied high, falls about
# 8 ps sooner than it rises at the slow corner (a buffer falls 3 ps later),
# which takes back the 10 ps that the top's lane path adds to falling data.
# Buffers are added until the later data transition leads the capture clock
# by LANE_AIM ps at the slow corner. All of it is kept from repair.
estimate_parasitics -placement
set skew_master [[ord::get_db] findMaster $::env(LANE_SKEW_CELL)]
set tie_master [[ord::get_db] findMaster $::env(LANE_TIE_CELL)]
set lane_cells {}
set lane_nets {}
for {set lane 0} {$lane < 7} {incr lane} {
  set port [lindex $lane_ports $lane]
  set centre [pin_centre $port]

  # skew gate between the pin and the port buffer
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set gate [odb::dbInst_create $block $skew_master lane${lane}_skew]
  set tie [odb::dbInst_create $block $tie_master lane${lane}_tie]
  set skewed [odb::dbNet_create $block lane${lane}_skewed]
  set high [odb::dbNet_create $block lane${lane}_high]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $skewed
  [$gate findITerm Y] connect $skewed
  [$gate findITerm A] connect $port_net
  [$gate findITerm B] connect $high
  [$gate findITerm C] connect $high
  [$tie findITerm H] connect $high
  set gate_x [expr {$centre - [$skew_master getWidth] / 2}]
  set gate_y [expr {[$core yMin] + 3 * $row_height}]
  $gate setLocation $gate_x $gate_y
  $tie setLocation [expr {$gate_x + [$skew_master getWidth]}] $gate_y
  foreach inst [list $gate $tie] {
    $inst setPlacementStatus PLACED
    lappend lane_cells [$inst getName]
  }
  lappend lane_nets [$skewed getName] [$high getName]
  estimate_parasitics -placement

  # delay buffers between the pin and the skew gate
  for {set count 0} {$count < $::env(LANE_MAX_BUFFERS)} {incr count} {
    set offset [tcl::mathfunc::max [lane_offset $lane rise slow max] [lane_offset $lane fall slow max]]
    if {$offset > -$::env(LANE_AIM) - $::env(LANE_STEP) / 2} {
      break
    }
    set y [dbu_to_um [expr {[$core yMin] + (4 + $count) * $row_height}]]
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell $::env(LANE_BUFFER) \
      -location [list [dbu_to_um $centre] $y] -buffer_name lane${lane}_delay -net_name lane${lane}_delayed]
    estimate_parasitics -placement
    lappend lane_cells [get_full_name $buffer]
  }
  puts [format "lane: %s with the skew gate and %d delay %s, %.1f ps at placement" \
    $port $count [expr {$count == 1 ? "buffer" : "buffers"}] $offset]
}
detailed_placement
global_connect
foreach name $lane_cells {
  set_dont_touch [get_cells $name]
}
foreach name $lane_nets {
  set_dont_touch [get_nets $name]
}
for {set lane 0} {$lane < 7} {incr lane} {
  set data_net [get_nets -of_objects [get_pins [capture_flop $lane rise]/D]]
  set_dont_touch $data_net
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $data_net -filter "direction == output"]]
}

# checks and reports
estimate_parasitics -placement
check_placement
report_clock_trees $::env(STAGE_DIR)/clock_trees.txt
report_lane_offsets $::env(STAGE_DIR)/lane_offsets.txt
report_corner_slack $::env(STAGE_DIR)/clock_slack.txt
report_design_area

write_stage $::env(STAGE_DIR) cts

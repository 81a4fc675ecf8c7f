source flow/scripts/util.tcl
source flow/scripts/corners_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_top.tcl

set ::clock_tree_built 1
read_stage $::env(INPUT_DEF)
set_propagated_clock [all_clocks]

# checks of the finished layout
check_placement
check_supplies
set markers [count_markers $::env(STAGE_DIR)/drc.rpt]
puts "final: router markers $markers"
if {$markers > 0} {
  flow_fail "$markers router markers, see $::env(STAGE_DIR)/drc.rpt"
}

write_stage $::env(STAGE_DIR) final

# parasitics for flat timing, and the last figures
extract_routed $::env(STAGE_DIR)/final.spef
report_corner_slack $::env(STAGE_DIR)/clock_slack.txt
report_worst_paths $::env(STAGE_DIR)/worst_paths.txt
report_clock_plan $::env(STAGE_DIR)/clock_plan.txt
report_design_area

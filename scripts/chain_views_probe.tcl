# The chain's view of one corner written as flow/scripts/views.tcl writes it,
# but with the timer reading the layout as sign-off's timer does (the hook of
# the hand-off views, HANDOFF_TOOL_HOOKS), into a folder of its own. Run as
# a stage of the chain (make chain-views-probe).
source flow/scripts/util.tcl
source flow/scripts/corners.tcl
source flow/scripts/clock_checks.tcl

foreach name {HANDOFF_TOOL_HOOKS CORNERS STAGE_DIR DESIGN_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOW-FAIL: $name is not set"
    exit 1
  }
}
set corner [lindex $::env(CORNERS) 0]
read_db [file dirname $::env(STAGE_DIR)]/final/final.odb
source $::env(HANDOFF_TOOL_HOOKS)
handoff_timer_as_signoff
set ::spc_views 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_for_timing

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(STAGE_DIR)/${name}_$corner.lib

# The chain's view of one corner written by flow/scripts/views.tcl, but with
# the timer reading the layout as sign-off's timer does (the hook of the
# hand-off views, HANDOFF_TOOL_HOOKS), into a folder of its own. Run as a
# stage of the chain (make chain-views-probe).
foreach name {HANDOFF_TOOL_HOOKS CORNERS STAGE_DIR DESIGN_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOW-FAIL: $name is not set"
    exit 1
  }
}
source $::env(HANDOFF_TOOL_HOOKS)
handoff_timer_as_signoff
source flow/scripts/views.tcl

# netlist of a finished level without the cells that have no signal pin
# (fill, taps), which the chip's timing and equivalence don't read
foreach name {HANDOFF_DB HANDOFF_NETLIST HANDOFF_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF-FAIL: $name is not set"
    exit 1
  }
}
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff: $::env(HANDOFF_NETLIST), without [llength $physical] physical cell types"

# loads and drivers of a level's SDC, without its clocks and exceptions
source [file dirname [info script]]/layout.tcl
set sdc [require_file POWER_SDC]
set sdc_root [require_file POWER_SDC_ROOT]

# The SDC sources its neighbours by paths from the source tree's root.
set ::clock_tree_built 1
set ::spc_mode func
set here [pwd]
cd $sdc_root
read_sdc $sdc
cd $here

set_cmd_units -time ns -capacitance pF
write_sdc -digits 9 $out.full.sdc
set full [open $out.full.sdc r]
set kept [open $out.sdc w]
set count 0
while {[gets $full line] >= 0} {
  if {[regexp {^(set_load|set_driving_cell) } $line]} {
    puts $kept $line
    incr count
  }
}
close $full
close $kept
if {$count == 0} {
  power_fail "$sdc sets no load or driver"
}
puts "PORTS $count lines in $out.sdc"

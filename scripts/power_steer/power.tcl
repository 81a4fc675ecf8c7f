# power at TT of the top, or of one chain copy in the top's run
source [file dirname [info script]]/layout.tcl
set spef [require_file POWER_SPEF]
set ports [require_file POWER_PORTS]
set saif [require_file POWER_SAIF]
set scope [require_env POWER_SCOPE]

read_spef $spef

# loads and drivers
# The session takes no clock, since a clock would stand for the activity of
# every pin on its network, gated or not, and would pass through the blocks'
# arcs made combinational above. Densities below are per ns.
set_cmd_units -time ns -capacitance pF
source $ports

# activity
# The simulator writes the activity of each module's nets, not of the cells'
# pins, so every pin on a net takes that net's toggle density and duty.
# Backslashes are dropped from both sides' names before they are matched.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set nets {}
foreach net [get_nets *] {
  dict set nets [plain [get_full_name $net]] $net
}

set want [split $scope /]
set path {}
set in_net 0
set values {}
set unit_ns 0
set duration 0
set matched 0
set missing 0
set file [open $saif r]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*([a-z]+)\)} $line -> count unit]} {
    set unit_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)} $line -> ticks]} {
    set duration [expr {$ticks * $unit_ns}]
  } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [plain $name]
  } elseif {$line eq ")" && [llength $path] > 0 && !$in_net} {
    set path [lrange $path 0 end-1]
  } elseif {$line eq "(NET"} {
    set in_net 1
  } elseif {$line eq ")" && $in_net} {
    set in_net 0
  } elseif {$in_net && $path eq $want
            && [regexp {^\((\S+)\s+\(T0 ([0-9]+)\)\s+\(T1 ([0-9]+)\)\s+\(TX ([0-9]+)\)\s+\(TC ([0-9]+)\)} $line -> name t0 t1 tx tc]} {
    set name [plain $name]
    if {![dict exists $nets $name]} {
      incr missing
      continue
    }
    set density [expr {$tc / $duration}]
    set duty [expr {$t1 * $unit_ns / $duration}]
    dict set values $name [list $density $duty]
    set pins [get_pins -quiet -of_objects [dict get $nets $name]]
    if {$pins ne ""} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    incr matched
  }
}
close $file
if {$duration <= 0} {
  power_fail "$saif gives no duration"
}
if {$matched == 0} {
  power_fail "no net of scope $scope in $saif matches the layout"
}

# Inputs take their nets' activity as well, since the activity search starts
# from them and leaves unreached pins unknown.
foreach port [get_ports -quiet *] {
  set name [plain [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $values $name]} {
    lassign [dict get $values $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts [format "activity of %d nets over %.1f ns from %s (%d names of the scope not in the layout)" $matched $duration $scope $missing]

# fill and tap cells have no Liberty view
set libraries {}
proc has_liberty {cell} {
  if {![dict exists $::libraries $cell]} {
    dict set ::libraries $cell [expr {[get_lib_cells -quiet */$cell] ne ""}]
  }
  return [dict get $::libraries $cell]
}

# Count the pins that power is computed on, by where their activity came
# from: the simulation (user), the activity search (propagated), or none.
set origins {}
set unannotated [open $out.unannotated.txt w]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![has_liberty $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output bidirect}} {
      continue
    }
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "user"} {
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $unannotated
puts "pins by origin of their activity: $origins"

# power
report_power -digits 6 > $out.power.txt
report_power -digits 6
set table [open $out.instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![has_liberty $cell]} {
    continue
  }
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [get_full_name $inst] $cell {*}$figures] \t]
}
close $table

set summary [open $out.summary.txt w]
puts $summary "saif $saif"
puts $summary "scope $scope"
dict for {origin count} $origins {
  puts $summary "origin_$origin $count"
}
close $summary
puts "POWER-DONE $out"

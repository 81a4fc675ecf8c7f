# The top's Liberty of one corner against flat timing of the same port paths
# (figures of handoff_ports.tcl). Checks are compared as the view gives them.
# The view's delays (clock-to-output, clock tree paths) are nominal, so they
# are compared with the derate of the constraints applied, as timing of the
# chip applies it to the cell.
source [file dirname [info script]]/handoff_liberty.tcl

proc usage {} {
  puts "usage: handoff_liberty_check.tcl LIBERTY FIGURES REPORT BOUND_PS BOUND_SHARE DERATE_EARLY DERATE_LATE"
  exit 2
}
if {[llength $argv] != 7} {
  usage
}
lassign $argv liberty_file figures_file report_file bound_ps bound_share derate_early derate_late

foreach file [list $liberty_file $figures_file] {
  if {![file exists $file]} {
    puts "HANDOFF-FAIL: $file is missing"
    exit 1
  }
}
set library [liberty_read $liberty_file]
set units [dict get $library attributes]
if {[dict get $units time_unit] ne "1ps" || [join [lindex [dict get $units capacitive_load_unit] 0] ,] ne "1,fF"} {
  puts "HANDOFF-FAIL: $liberty_file is not in ps and fF"
  exit 1
}

# flat figures
set flat {}
set through {}
set insertion {}
set corner ""
set stream [open $figures_file]
foreach line [split [read $stream] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line]
  switch [lindex $fields 0] {
    conditions {
      lassign $fields - corner - data_slew - clock_slew - load
    }
    check {
      lassign $fields - - port clock kind transition value
      dict set flat [list $port $clock $kind $transition] $value
    }
    output {
      lassign $fields - - port clock kind side transition value
      dict set flat [list $port $clock $kind-$side $transition] $value
    }
    insertion {
      lassign $fields - - clock count early late
      dict set insertion $clock [list $count $early $late]
    }
    through {
      lappend through [lrange $fields 2 end]
    }
    default {
      puts "HANDOFF-FAIL: $figures_file: can't read '$line'"
      exit 1
    }
  }
}
close $stream
if {$corner eq ""} {
  puts "HANDOFF-FAIL: $figures_file has no conditions line"
  exit 1
}
set conditions [dict create related_pin_transition $clock_slew constrained_pin_transition $data_slew \
  input_net_transition $clock_slew total_output_net_capacitance $load]

# view arcs at the flat conditions
set view {}
set tree {}
foreach arc [dict get $library arcs] {
  set type [dict get $arc timing_type]
  set pin [dict get $arc pin]
  set tables [dict get $arc tables]
  if {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
    foreach {table transition} {rise_constraint rise fall_constraint fall} {
      if {[dict exists $tables $table]} {
        dict set view [list $pin [dict get $arc related_pin] $type $transition] \
          [liberty_lookup $library [dict get $tables $table] $conditions]
      }
    }
  } elseif {$type in {rising_edge falling_edge}} {
    set side [expr {[dict exists $arc sdf_cond] ? "early" : "late"}]
    set derate [expr {$side eq "early" ? $derate_early : $derate_late}]
    foreach {table transition} {cell_rise rise cell_fall fall} {
      if {[dict exists $tables $table]} {
        dict set view [list $pin [dict get $arc related_pin] $type-$side $transition] \
          [expr {$derate * [liberty_lookup $library [dict get $tables $table] $conditions]}]
      }
    }
  } elseif {$type in {min_clock_tree_path max_clock_tree_path} && [dict exists $tables cell_rise]} {
    set derate [expr {$type eq "min_clock_tree_path" ? $derate_early : $derate_late}]
    dict set tree $pin $type [expr {$derate * [liberty_lookup $library [dict get $tables cell_rise] $conditions]}]
  } elseif {$type ni {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} {
    dict set view [list $pin [dict get $arc related_pin] $type -] {}
  }
}

# comparison
set report [open $report_file w]
set failures {}
set counts {}
puts $report [format "%-14s %-9s %-20s %-4s %9s %9s %8s %7s" port clock arc edge view flat difference bound]
set worst {}
foreach key [lsort [dict keys $view]] {
  lassign $key port clock kind transition
  set value [dict get $view $key]
  if {![dict exists $flat $key]} {
    lappend failures "$corner $kind $port $clock $transition: the view has an arc and flat timing no path"
    continue
  }
  if {$value eq ""} {
    lappend failures "$corner $kind $port $clock: the comparison can't read this kind of arc"
    continue
  }
  set figure [dict get $flat $key]
  set difference [expr {$value - $figure}]
  set bound [expr {max($bound_ps, $bound_share * abs($figure))}]
  puts $report [format "%-14s %-9s %-20s %-4s %9.1f %9.1f %8.1f %7.1f" $port $clock $kind $transition $value $figure $difference $bound]
  if {abs($difference) > $bound} {
    lappend failures [format "%s %s %s %s %s: view %.1f ps, flat %.1f ps, %+.1f ps against %.1f ps" \
      $corner $kind $port $clock $transition $value $figure $difference $bound]
  }
  if {[regexp {^(setup|hold)_} $kind -> group]} {
  } else {
    set group "output [lindex [split $kind -] 1]"
  }
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $port $clock $transition]
  }
  dict incr counts $group
}
foreach key [lsort [dict keys $flat]] {
  if {![dict exists $view $key]} {
    lappend failures "$corner [lindex $key 2] [lindex $key 0] [lindex $key 1] [lindex $key 3]: flat timing has a path and the view no arc"
  }
}
foreach path $through {
  lappend failures "$corner input to output path $path: the view has no combinational arc"
}
close $report

puts "$corner: the view against flat timing, data and clock slew $data_slew ps, load $load fF"
puts [format "  %-13s %5s %10s  %s" arcs count worst at]
dict for {group entry} $worst {
  lassign $entry difference port clock transition
  puts [format "  %-13s %5d %+8.1f ps  %s %s %s" $group [dict get $counts $group] $difference $port $clock $transition]
}
dict for {clock entry} $insertion {
  lassign $entry count early late
  if {[dict exists $tree $clock]} {
    puts [format "  %s insertion, for information: view %.1f to %.1f ps, flat %.1f to %.1f ps over %d pins" \
      $clock [dict get $tree $clock min_clock_tree_path] [dict get $tree $clock max_clock_tree_path] $early $late $count]
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "$corner: [llength $failures] arcs differ from flat timing by more than the bound"
  exit 1
}
puts "$corner: every arc within [format %g $bound_ps] ps or [format %g [expr {100 * $bound_share}]]% of flat timing"

# a copy of a Liberty file with the tables of one arc (pin, related pin,
# timing type) shifted by a number of library time units
if {[llength $argv] != 6} {
  puts "usage: handoff_damage.tcl IN OUT PIN RELATED_PIN TIMING_TYPE SHIFT"
  exit 2
}
lassign $argv source target pin related type shift

set stream [open $source]
set lines [split [read $stream] \n]
close $stream

# the timing groups of the pin, as line ranges
set depth 0
set pin_depth -1
set start -1
set groups {}
set index 0
foreach line $lines {
  set trimmed [string trim $line]
  if {[regexp {^pin\s*\("?([^")]*)"?\)\s*\{$} $trimmed -> name] && $name eq $pin} {
    set pin_depth $depth
  }
  if {$pin_depth >= 0 && $depth == $pin_depth + 1 && [regexp {^timing\s*\(\)\s*\{$} $trimmed]} {
    set start $index
  }
  incr depth [regexp -all {\{} $line]
  incr depth [expr {-[regexp -all {\}} $line]}]
  if {$start >= 0 && $depth == $pin_depth + 1 && $index > $start} {
    lappend groups [list $start $index]
    set start -1
  }
  if {$pin_depth >= 0 && $depth == $pin_depth} {
    set pin_depth -1
  }
  incr index
}

set shifted 0
foreach group $groups {
  lassign $group first last
  set body [join [lrange $lines $first $last] \n]
  if {![regexp "related_pin : \"[string map {[ \\[ ] \\]} $related]\";" $body] || ![regexp "timing_type : $type;" $body]} {
    continue
  }
  set inside 0
  for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*values\s*\(} $line]} {
      set inside 1
    }
    if {$inside} {
      set changed ""
      set position 0
      foreach {range} [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $line] {
        lassign $range from to
        append changed [string range $line $position [expr {$from - 1}]]
        append changed [format %g [expr {[string range $line $from $to] + $shift}]]
        set position [expr {$to + 1}]
        incr shifted
      }
      append changed [string range $line $position end]
      lset lines $index $changed
      if {[string match {*);*} $line]} {
        set inside 0
      }
    }
  }
}
if {$shifted == 0} {
  puts "HANDOFF-FAIL: no $type arc of $pin to $related in $source"
  exit 1
}
set stream [open $target w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "damaged: $type $pin $related, $shifted values shifted by $shift"

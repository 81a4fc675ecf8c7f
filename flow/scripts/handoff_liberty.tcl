# Liberty reading for the hand-over checks: the templates, and every timing
# group of every pin with its tables. Timing models are written one statement
# a line, with the rows of a table continued by a backslash.
proc liberty_read {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text

  set library [dict create attributes {} templates {} pins {} arcs {}]
  set stack {}
  set pin ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }

    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind name]} {
      set name [string trim $name " \""]
      if {$kind eq "pin"} {
        set pin $name
      }
      lappend stack [dict create kind $kind name $name attributes {} tables {}]
      continue
    }

    if {$line eq "\}"} {
      set closed [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set name [dict get $closed name]
      set attributes [dict get $closed attributes]
      switch [dict get $closed kind] {
        library {
          dict set library attributes $attributes
        }
        lu_table_template {
          dict set library templates $name $attributes
        }
        pin {
          dict set library pins $name $attributes
          set pin ""
        }
        timing {
          dict lappend library arcs [dict merge $attributes \
            [dict create pin $pin tables [dict get $closed tables]]]
        }
        default {
          set parent [lindex $stack end]
          if {[dict get $parent kind] eq "timing"} {
            dict set parent tables [dict get $closed kind] [dict merge [dict create template $name] $attributes]
            lset stack end $parent
          }
        }
      }
      continue
    }

    set group [lindex $stack end]
    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> attribute value]} {
      dict set group attributes $attribute [string trim $value "\""]
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> attribute value]} {
      set rows {}
      foreach {- row} [regexp -all -inline {"([^"]*)"} $value] {
        lappend rows [split [string map {" " ""} $row] ,]
      }
      if {$rows eq ""} {
        set rows [list [split [string map {" " "" "\"" ""} $value] ,]]
      }
      dict set group attributes $attribute $rows
    } else {
      error "$file: can't read '$line'"
    }
    lset stack end $group
  }
  return $library
}

# index of the segment of axis that holds value, and the fraction along it;
# outside the axis the end segment is extended
proc liberty_segment {axis value} {
  set count [llength $axis]
  if {$count == 1} {
    return {0 0.0}
  }
  set index 0
  while {$index < $count - 2 && $value > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis [expr {$index + 1}]]
  return [list $index [expr {($value - $low) / double($high - $low)}]]
}

# a table's value at the given axis variables (dict of variable to value)
proc liberty_lookup {library table variables} {
  set template [dict get $table template]
  set axes {}
  for {set axis 1} {$axis <= 2} {incr axis} {
    if {$template eq "scalar" || ![dict exists $library templates $template variable_$axis]} {
      break
    }
    set variable [dict get $library templates $template variable_$axis]
    if {[dict exists $table index_$axis]} {
      set points [lindex [dict get $table index_$axis] 0]
    } else {
      set points [lindex [dict get $library templates $template index_$axis] 0]
    }
    if {![dict exists $variables $variable]} {
      error "no value for $variable"
    }
    lappend axes [list $points [dict get $variables $variable]]
  }

  set rows [dict get $table values]
  if {[llength $axes] == 0} {
    return [lindex $rows 0 0]
  }
  lassign [liberty_segment {*}[lindex $axes 0]] first first_fraction
  if {[llength $axes] == 1} {
    set row [lindex $rows 0]
    set low [lindex $row $first]
    set high [lindex $row [expr {min($first + 1, [llength $row] - 1)}]]
    return [expr {$low + $first_fraction * ($high - $low)}]
  }
  lassign [liberty_segment {*}[lindex $axes 1]] second second_fraction
  set corners {}
  foreach row_index [list $first [expr {min($first + 1, [llength $rows] - 1)}]] {
    set row [lindex $rows $row_index]
    set low [lindex $row $second]
    set high [lindex $row [expr {min($second + 1, [llength $row] - 1)}]]
    lappend corners [expr {$low + $second_fraction * ($high - $low)}]
  }
  lassign $corners low high
  return [expr {$low + $first_fraction * ($high - $low)}]
}

# Runs the marker rule of a stage script, that is every top-level command
# naming the variable markers, in tclsh on a report that is already written.
# The router's check is replaced by a command that leaves the report as it
# is, so count_markers of flow/scripts/corners_top.tcl reads the given file.
lassign $argv script folder
set ::env(STAGE_DIR) $folder
source flow/scripts/util.tcl
namespace eval drt {
  proc check_drc {args} {}
}

proc commands {file} {
  set stream [open $file]
  set commands {}
  set command ""
  foreach line [split [read $stream] \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  close $stream
  return $commands
}

foreach command [commands flow/scripts/corners_top.tcl] {
  if {[string match "proc count_markers *" $command]} {
    eval $command
  }
}
if {[info procs count_markers] eq ""} {
  puts "marker rule: no count_markers in flow/scripts/corners_top.tcl"
  exit 2
}

foreach command [lsearch -all -inline -regexp [commands $script] {\mmarkers\M}] {
  eval $command
}
puts "marker rule: $script passed [file join $folder drc.rpt]"

source [file dirname [info script]]/session.tcl

foreach {check path_delay} {setup max hold min} {
  set slack [worst_slack -$path_delay]
  if {![string is double -strict $slack]} {
    measure_fail "no $check slack in $mode at $corner"
  }
  figure slack $mode $corner $check [format %.1f $slack]
  report_checks -path_delay $path_delay -group_path_count 3 -digits 1
}

# Worst slack between registers of one clock, for information. The crossings
# lean on the exceptions of the SDC, and this shows what the rest gives.
# Register pins bound the search, because -from and -to a clock would also
# take the ports timed against it. The paths are sorted by slack, since
# unsorted the first one is only that of the first path group.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set launch [all_registers -clock $clock -clock_pins]
  set capture [all_registers -clock $clock -data_pins]
  if {$launch eq "" || $capture eq ""} {
    measure_fail "$name reaches no register in $mode at $corner"
  }

  foreach {check path_delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from $launch -to $capture -path_delay $path_delay \
      -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      measure_fail "no $check path between registers of $name in $mode at $corner"
    }
    set clocks [list [get_name [get_property $path startpoint_clock]] \
      [get_name [get_property $path endpoint_clock]]]
    if {$clocks ne [list $name $name]} {
      measure_fail "worst $check path between registers of $name runs from [join $clocks { to }]"
    }
    figure within $mode $corner $name $check [format %.1f [get_property $path slack]]
    report_checks -from $launch -to $capture -path_delay $path_delay -sort_by_slack -digits 1
  }
}
close $figures

# Flat timing of the top's ports at one corner, each figure formed as the
# Liberty view forms its arc: checks from a launch at the port with no input
# delay, clock-to-output from the clock's edge at its pin.
proc handoff_fail {message} {
  puts "HANDOFF-FAIL: $message"
  exit 1
}

foreach name {HANDOFF_CORNER HANDOFF_SDC HANDOFF_LIBERTY HANDOFF_FIGURES HANDOFF_LOAD
              HANDOFF_CHAIN_NETLIST HANDOFF_CHAIN_SPEF HANDOFF_TOP_NETLIST HANDOFF_TOP_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_fail "$name is not set"
  }
}
foreach name {HANDOFF_SDC HANDOFF_LIBERTY HANDOFF_CHAIN_NETLIST HANDOFF_CHAIN_SPEF HANDOFF_TOP_NETLIST HANDOFF_TOP_SPEF} {
  if {![file exists $::env($name)]} {
    handoff_fail "$::env($name) is missing ($name)"
  }
}
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow typical fast}} {
  handoff_fail "unknown corner $corner"
}
source [file dirname [info script]]/handoff_liberty.tcl
suppress_msg 1212

# libraries of the corner, SRAMs typical only, as the views were written
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set releases {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# both levels flat, each chain copy with the chain's parasitics
suppress_msg 198
read_verilog $::env(HANDOFF_CHAIN_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design spc_top
read_spef $::env(HANDOFF_TOP_SPEF)
set copies [lsort [lmap cell [get_cells -filter "ref_name == spc_chain" *] {get_full_name $cell}]]
if {[llength $copies] != 4} {
  handoff_fail "[llength $copies] chain copies in the top, not 4"
}
foreach copy $copies {
  read_spef -path $copy $::env(HANDOFF_CHAIN_SPEF)
}

# The port budgets are replaced below, so they are read without reference
# pins, which could not be unset.
set ::spc_mode func
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load $::env(HANDOFF_LOAD) [all_outputs]

# ports and their clocks in the view
set library [liberty_read $::env(HANDOFF_LIBERTY)]
set related {}
foreach arc [dict get $library arcs] {
  if {[dict exists $arc related_pin] && [regexp {^(setup|hold)_} [dict get $arc timing_type]]} {
    dict lappend related [dict get $arc pin] [dict get $arc related_pin]
  }
}

set figures [open $::env(HANDOFF_FIGURES).part w]
puts $figures "conditions $corner data_slew 0 clock_slew 0 load $::env(HANDOFF_LOAD)"

# one virtual clock a clock, like it, to launch at the inputs
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  create_clock -name launch_$clock -period $period -waveform [list 0 [expr {$period / 2.0}]]
}
set clock_ports [lmap clock $clocks {get_full_name [lindex [get_property [get_clocks $clock] sources] 0]}]

# Inputs that the view gives no check still launch, from clk_core, so that a
# flat path without an arc is seen.
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  catch {unset_input_delay $port}
  set launch [lsort -unique [expr {[dict exists $related $name] ? [dict get $related $name] : "clk_core"}]]
  set option {}
  foreach clock $launch {
    set_input_delay 0 -clock launch_$clock {*}$option $port
    set option -add_delay
  }
  lappend inputs $port
}

# input checks, the worst of every endpoint of a capture edge
foreach port $inputs {
  set name [get_full_name $port]
  set worst {}
  foreach {side check} {max setup min hold} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          puts $figures "through $corner $name [get_full_name [$end pin]]"
          continue
        }
        if {![$end is_check] && ![$end is_path_delay]} {
          continue
        }
        set path [$end path]
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {$side eq "max"} {
          set value [expr {$delay - $latency + $margin}]
        } else {
          set value [expr {$latency - $delay + $margin}]
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list [get_name [$end target_clk]] ${check}_$edge $transition]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
  }
  dict for {key value} $worst {
    lassign $key clock kind transition
    puts $figures [format "check %s %s %s %s %s %.2f" $corner $name $clock $kind $transition [sta::time_sta_ui $value]]
  }
}

# clock-to-output from each clock edge at its pin, early and late
proc edge_time {clock mark} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  with_output_to_variable text [list report_arrival -digits 3 $port]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock mark rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {[string match launch_* $clock]} {
      puts $figures "through $corner [string range $clock 7 end] $name"
      continue
    }
    set kind [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
    set origin [edge_time $clock $mark]
    foreach {side transition value} [list early rise $rise_early late rise $rise_late early fall $fall_early late fall $fall_late] {
      if {[string is double -strict $value]} {
        puts $figures [format "output %s %s %s %s %s %s %.2f" $corner $name $clock $kind $side $transition [expr {$value - $origin}]]
      }
    }
  }
}

# insertion to every register and SRAM clock pin, for information
foreach clock $clocks {
  set early {}
  set late {}
  set origin [edge_time $clock ^]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> rise_early rise_late]} {
      lappend early [expr {$rise_early - $origin}]
      lappend late [expr {$rise_late - $origin}]
    }
  }
  if {$early ne ""} {
    puts $figures [format "insertion %s %s %d %.2f %.2f" $corner $clock [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}
close $figures
file rename -force $::env(HANDOFF_FIGURES).part $::env(HANDOFF_FIGURES)
puts "handoff: $::env(HANDOFF_FIGURES)"

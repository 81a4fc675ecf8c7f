# a buffer of the trunk at x, y (um) on input_net; returns its output net
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [dbu_to_um $x]
}

# least and greatest clock insertion of a block's timing view, in ps
proc chain_insertion {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set at [string first {pin("clk_core")} $text]
  if {$at < 0} {
    set at [string first {pin(clk_core)} $text]
  }
  if {$at < 0} {
    flow_fail "$lib has no clk_core pin"
  }
  set text [string range $text $at end]
  set found {}
  foreach kind {min max} {
    set pattern "${kind}_clock_tree_path\[^\}\]*cell_rise\[^\{\]*\{\\s*values\\(\"(\[-0-9.e\]+)\[,\"\]"
    if {![regexp $pattern $text -> value]} {
      set value 0
    }
    lappend found $value
  }
  return $found
}

# the chain's insertion that the top's branches aim at: the mean of the
# view's least and greatest clock tree path, or the estimate of the settings
# for a view with ideal clocks, plus the adjustment for flat timing
proc chain_insertion_taken {} {
  lassign [chain_insertion $::env(CHAIN_LIB_SLOW)] insertion_min insertion_max
  if {$insertion_max == 0} {
    set insertion_min $::env(CHAIN_CLOCK_INSERTION)
    set insertion_max $::env(CHAIN_CLOCK_INSERTION)
  }
  return [expr {($insertion_min + $insertion_max) / 2.0 + $::env(CHAIN_INSERTION_ADJUST)}]
}

# head, target and sinks of every padded branch of clk_core: the top's
# registers at the chain pins' mean plus the chain's insertion, each chain's
# weight SRAMs at its own pin plus the insertion less the lead, the
# delay-line SRAM at the registers' target less the lead
proc clock_targets {register_roots} {
  set insertion [chain_insertion_taken]
  set lead $::env(SRAM_CLOCK_LEAD)
  set pins [get_pins u_chain*/clk_core]
  set target [expr {[mean_arrival $pins] + $insertion}]
  set targets {}
  foreach root $register_roots {
    lappend targets [list $root $target register_mean]
  }
  foreach pin $pins {
    regexp {u_chain(\d+)/} [get_full_name $pin] -> chain
    lappend targets [list clk_sram$chain [expr {[pin_arrival $pin] + $insertion - $lead}] [sram_clock_pins $chain]]
  }
  lappend targets [list clk_delay_sram [expr {$target - $lead}] [delay_sram_clock_pin]]
  return $targets
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# clock pins of the weight SRAMs of one chain
proc sram_clock_pins {chain} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "name == wclk || name == rclk"] {
    if {[regexp {g_chain\\?\[(\d+)} [get_full_name $pin] -> index] && $index == $chain} {
      lappend pins $pin
    }
  }
  return $pins
}

proc delay_sram_clock_pin {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x32" *] -filter "name == clk"]
}

# clock pins of a clock's flops, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $ref]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_mean_arrival {clock} {
  return [mean_arrival [register_clock_pins $clock]]
}

proc branch_arrival {sinks} {
  if {$sinks eq "register_mean"} {
    return [register_mean_arrival clk_core]
  }
  return [mean_arrival $sinks]
}

# Buffers in front of a branch's head until its sinks reach the target (ps).
# While the target lies further off than a pad, the slowest pad cell goes
# in. The last step then takes the pad cells, of the new pad and of the one
# before, or no new pad, that bring the sinks nearest to the target: pad
# cells differ by 2 to 14 ps, which is finer than one pad.
proc pad_branch {head target sinks} {
  set block [ord::get_db_block]
  set inst [$block findInst $head]
  lassign [$inst getLocation] x y
  set pads {}
  while {[llength $pads] < $::env(CLOCK_PAD_MAX)} {
    set last [lindex $pads end]
    set last_cells [list {}]
    if {$last ne ""} {
      set last_cells $::env(CLOCK_PAD_CELLS)
      set last_cell [get_property $last ref_name]
    }
    set choices {}
    foreach cell $last_cells {
      if {$last ne ""} {
        replace_cell $last $cell
      }
      lappend choices [list [branch_error $sinks $target] $cell {}]
    }
    if {$last ne ""} {
      replace_cell $last $last_cell
    }

    set pad [insert_buffer -load_pins [get_pins $head/A] -buffer_cell [lindex $::env(CLOCK_PAD_CELLS) 0] \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name clk_pad_${head}_[llength $pads] \
      -net_name clk_pad_${head}_[llength $pads]_net]
    set slowest {}
    foreach cell $::env(CLOCK_PAD_CELLS) {
      replace_cell $pad $cell
      set error [branch_error $sinks $target]
      if {$slowest eq "" || $error > [lindex $slowest 0]} {
        set slowest [list $error $cell]
      }
    }
    if {[lindex $slowest 0] < 0} {
      replace_cell $pad [lindex $slowest 1]
      lappend pads $pad
      continue
    }

    foreach cell $last_cells {
      if {$last ne ""} {
        replace_cell $last $cell
      }
      foreach new $::env(CLOCK_PAD_CELLS) {
        replace_cell $pad $new
        lappend choices [list [branch_error $sinks $target] $cell $new]
      }
    }
    set ranked [lsort -real -index 0 [lmap choice $choices {
      lreplace $choice 0 0 [expr {abs([lindex $choice 0])}]
    }]]
    lassign [lindex $ranked 0] error cell new
    if {$last ne ""} {
      replace_cell $last $cell
    }
    if {$new eq ""} {
      remove_pad [$block findInst [get_full_name $pad]]
    } else {
      replace_cell $pad $new
      lappend pads $pad
    }
    break
  }
  estimate_parasitics -placement
  set names [lmap pad $pads {regsub {_ASAP7.*} [get_property $pad ref_name] {}}]
  puts [format "clock: %s padded with %d buffers (%s), %.1f ps for %.1f" $head [llength $pads] \
    [join $names " "] [branch_arrival $sinks] $target]
}

# the sinks' arrival less the target, after the parasitics are estimated anew
proc branch_error {sinks target} {
  estimate_parasitics -placement
  return [expr {[branch_arrival $sinks] - $target}]
}

# pads in front of a head, the nearest first
proc pads_of {head} {
  set pads {}
  set inst [[ord::get_db_block] findInst $head]
  while 1 {
    set driver {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set inst $driver
  }
}

# The pads of a branch, the nearest to the head first, each take the pad
# cell that brings the sinks nearest to the target with the wires of the
# global route, whose arrivals come within a few ps of the routed ones.
proc trim_branch {head target sinks} {
  set names {}
  foreach pad [pads_of $head] {
    set cell [get_cells [$pad getName]]
    unset_dont_touch $cell
    set best {}
    foreach master $::env(CLOCK_PAD_CELLS) {
      replace_cell $cell $master
      estimate_parasitics -global_routing
      set error [expr {abs([branch_arrival $sinks] - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $master]
      }
    }
    replace_cell $cell [lindex $best 1]
    set_dont_touch $cell
    lappend names [regsub {_ASAP7.*} [lindex $best 1] {}]
  }
  estimate_parasitics -global_routing
  puts [format "route: %s pads %s, %.1f ps for %.1f" $head [join $names " "] [branch_arrival $sinks] $target]
}

# the heads of the register tree: what the port net reaches through pads,
# other than the trunk
proc register_roots {} {
  set roots {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
    set inst [$iterm getInst]
    while {[string match clk_pad_* [$inst getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set inst [$load getInst]
        }
      }
    }
    if {[$inst getName] ne "clk_trunk_root"} {
      lappend roots [$inst getName]
    }
  }
  return $roots
}

# a pad out of its branch, its loads back on its input net
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc arrival_range {pins} {
  set values {}
  foreach pin $pins {
    lappend values [pin_arrival $pin]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] [llength $values]]
}

# arrivals of every group of clk_core sinks at the slow corner, and the flat
# range with the chain's flops taken as the chain pin plus its insertion
proc report_clock_plan {file} {
  lassign [chain_insertion $::env(CHAIN_LIB_SLOW)] insertion_min insertion_max
  if {$insertion_max == 0} {
    set insertion_min $::env(CHAIN_CLOCK_INSERTION)
    set insertion_max $::env(CHAIN_CLOCK_INSERTION)
  }
  set insertion_min [expr {$insertion_min + $::env(CHAIN_INSERTION_ADJUST)}]
  set insertion_max [expr {$insertion_max + $::env(CHAIN_INSERTION_ADJUST)}]
  set chain_insertion [expr {($insertion_min + $insertion_max) / 2.0}]
  set stream [open $file w]
  puts $stream [format "%-22s %8s %8s %8s %6s" group min_ps mean_ps max_ps pins]
  set flat {}
  lassign [arrival_range [register_clock_pins clk_core]] low mean high count
  puts $stream [format "%-22s %8.1f %8.1f %8.1f %6d" "top registers" $low $mean $high $count]
  lappend flat $low $high
  set register_mean $mean
  for {set chain 0} {$chain < 4} {incr chain} {
    set pin [pin_arrival u_chain$chain/clk_core]
    puts $stream [format "%-22s %8.1f %8.1f %8.1f %6d" "chain $chain pin" $pin $pin $pin 1]
    set low [expr {$pin + $insertion_min}]
    set high [expr {$pin + $insertion_max}]
    puts $stream [format "%-22s %8.1f %8.1f %8.1f %6s" "chain $chain flops" $low [expr {$pin + $chain_insertion}] $high view]
    lappend flat $low $high
    lassign [arrival_range [sram_clock_pins $chain]] low mean high count
    puts $stream [format "%-22s %8.1f %8.1f %8.1f %6d" "chain $chain SRAMs" $low $mean $high $count]
    puts $stream [format "%-22s %8.1f" "chain $chain SRAM lead" [expr {$pin + $chain_insertion - $mean}]]
    lappend flat $low $high
  }
  foreach node {clk_trunk_root clk_trunk_centre clk_trunk_west clk_trunk_east clk_chain0 clk_chain1 clk_chain2
      clk_chain3 clk_sram0 clk_sram1 clk_sram2 clk_sram3 clk_delay_sram} {
    puts $stream [format "%-22s %8.1f %8s %8.1f" "node $node" [pin_arrival $node/A] "" [pin_arrival $node/Y]]
  }
  set pin [pin_arrival [delay_sram_clock_pin]]
  puts $stream [format "%-22s %8.1f %8.1f %8.1f %6d" "delay-line SRAM" $pin $pin $pin 1]
  puts $stream [format "%-22s %8.1f" "delay-line SRAM lead" [expr {$register_mean - $pin}]]
  lappend flat $pin
  lassign [arrival_range [register_clock_pins cfg_clk]] low mean high count
  puts $stream [format "%-22s %8.1f %8.1f %8.1f %6d" "cfg_clk registers" $low $mean $high $count]
  set flat [lsort -real $flat]
  puts $stream [format "flat clk_core insertion %.1f ps, skew %.1f ps (limits %s and %s)" [lindex $flat end] \
    [expr {[lindex $flat end] - [lindex $flat 0]}] $::env(CLOCK_FLAT_INSERTION) $::env(CLOCK_FLAT_SKEW)]
  close $stream
  puts [exec cat $file]
}

# worst setup and hold slack of each clock at each corner, in ns
proc report_corner_slack {file} {
  set stream [open $file w]
  puts $stream [format "%-10s %-6s %10s %10s %10s %10s" clock corner wns_ns tns_ns hold_ns hold_tns_ns]
  foreach corner {slow fast} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set wns ""
      set tns 0.0
      foreach path [find_timing_paths -corner $corner -path_group $name -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$wns eq "" || $slack < $wns} {
          set wns $slack
        }
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
        }
      }
      set hold ""
      set hold_tns 0.0
      foreach path [find_timing_paths -corner $corner -path_delay min -path_group $name -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$hold eq "" || $slack < $hold} {
          set hold $slack
        }
        if {$slack < 0} {
          set hold_tns [expr {$hold_tns + $slack}]
        }
      }
      puts $stream [format "%-10s %-6s %10s %10.3f %10s %10.3f" $name $corner [ns $wns] [expr {$tns / 1000}] \
        [ns $hold] [expr {$hold_tns / 1000}]]
    }
  }
  close $stream
  puts [exec cat $file]
}

proc report_worst_paths {file} {
  close [open $file w]
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -corner $corner -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -fields {fanout cap slew} >> $file
    }
  }
}

# worst setup slack and its total at the slow corner, worst hold slack at
# both corners, over every clock, in ps
proc timing_figures {} {
  set figures [dict create setup 1e9 setup_total 0.0 hold_slow 1e9 hold_fast 1e9]
  foreach path [find_timing_paths -corner slow -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    dict set figures setup [expr {min([dict get $figures setup], $slack)}]
    if {$slack < 0} {
      dict set figures setup_total [expr {[dict get $figures setup_total] + $slack}]
    }
  }
  foreach corner {slow fast} {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      dict set figures hold_$corner [expr {min([dict get $figures hold_$corner], [get_property $path slack])}]
    }
  }
  return $figures
}

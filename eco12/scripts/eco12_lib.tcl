# procedures of the release 1.2 metal-only ECO

proc eco12_fail {message} {
  flow_fail "eco12: $message"
}

proc eco12_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco12_location {inst} {
  lassign [eco_centre $inst] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc eco12_net_location {net} {
  set driver [eco12_driver $net]
  if {$driver eq ""} {
    eco12_fail "net [$net getName] has no driver"
  }
  return [eco12_location [$driver getInst]]
}

# every net that carries a register's value or its complement, through
# buffers and inverters from its QN pin: {net polarity} pairs, 0 for QN's
proc eco12_register_nets {inst} {
  set qn [eco_iterm $inst QN]
  set start [$qn getNet]
  if {$start eq "NULL"} {
    eco12_fail "[$inst getName] drives no net"
  }
  set found [list [list $start 0]]
  set queue [list [list $start 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|HB)} $name]} {
        set next $polarity
      } elseif {[regexp {^INV} $name]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend found [list $out $next]
      lappend queue [list $out $next]
    }
  }
  return $found
}

# spare cells by kind, with their group's tie net
proc eco12_spares {} {
  set block [ord::get_db_block]
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(nand2|nor2|inv|mux|flop)(_\d+)?$} [$inst getName] -> group kind]} {
      dict lappend spares $kind $inst
    }
  }
  return $spares
}

# the nearest free spare of a kind, its inputs taken off the tie net
proc eco12_take_spare {kind x y} {
  global eco12_pool eco12_used
  set best ""
  foreach inst [dict get $eco12_pool $kind] {
    lassign [eco12_location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    eco12_fail "no free spare $kind"
  }
  set inst [lindex $best 0]
  dict set eco12_pool $kind [lsearch -all -inline -not -exact [dict get $eco12_pool $kind] $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    $output disconnect
  }
  return $inst
}

proc eco12_record {inst use} {
  global eco12_used
  lassign [eco12_location $inst] x y
  lappend eco12_used [list [$inst getName] [[$inst getMaster] getName] $x $y $use]
}

# a spare gate on the given input nets, driving a new net, from the spares
# nearest the place given
proc eco12_gate {kind inputs place name use} {
  set block [ord::get_db_block]
  set inst [eco12_take_spare $kind {*}$place]
  set pins [dict get {nand2 {A B} nor2 {A B} inv {A} mux {A1 A2 B1 B2}} $kind]
  foreach pin $pins net $inputs {
    [eco_iterm $inst $pin] connect $net
  }
  set out [odb::dbNet_create $block $name]
  [eco_iterm $inst Y] connect $out
  eco12_record $inst $use
  return $out
}

# the nearest free spare within reach (um) that can invert: an inverter, or
# a NAND2 or NOR2 with both inputs on the net; none gives an empty name
proc eco12_inverter {net place name use {reach 1e9}} {
  global eco12_pool
  set best ""
  foreach kind {inv nand2 nor2} {
    foreach inst [dict get $eco12_pool $kind] {
      set distance [eco12_distance $place [eco12_location $inst]]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $kind $distance]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  set kind [lindex $best 0]
  set inputs [expr {$kind eq "inv" ? [list $net] : [list $net $net]}]
  return [eco12_gate $kind $inputs $place $name $use]
}

# Logic from literals, as nested lists: {lit NAME} names a literal whose
# nets are in the dict eco12_literals (polarity 1 and 0), {and X Y ...} and
# {or X Y ...}. The result is a net of the polarity asked for, made of spare
# NAND2, NOR2 and inverters. Each gate is the free spare nearest its parent,
# the root the one nearest the place given, so that the weak spare gates
# drive short wires and only the literals' drivers reach far.
proc eco12_map {expr polarity place prefix} {
  global eco12_literals eco12_serial
  set block [ord::get_db_block]
  set op [lindex $expr 0]
  set operands [lrange $expr 1 end]
  if {$op eq "lit"} {
    set name [lindex $operands 0]
    if {[dict exists $eco12_literals $name $polarity]} {
      return [dict get $eco12_literals $name $polarity]
    }
    set other [dict get $eco12_literals $name [expr {1 - $polarity}]]
    set net [eco12_gate inv [list $other] $place "${prefix}_[incr eco12_serial]" "$prefix: $name inverted"]
    dict set eco12_literals $name $polarity $net
    return $net
  }
  if {[llength $operands] == 1} {
    return [eco12_map [lindex $operands 0] $polarity $place $prefix]
  }
  set half [expr {([llength $operands] + 1) / 2}]
  set left [list $op {*}[lrange $operands 0 [expr {$half - 1}]]]
  set right [list $op {*}[lrange $operands $half end]]
  # and: NOR of the complements gives it, NAND of the true values its complement
  # or: NAND of the complements gives it, NOR of the true values its complement
  if {$op eq "and"} {
    set kind [expr {$polarity ? "nor2" : "nand2"}]
  } else {
    set kind [expr {$polarity ? "nand2" : "nor2"}]
  }
  set inst [eco12_take_spare $kind {*}$place]
  set here [eco12_location $inst]
  set inner [expr {1 - $polarity}]
  foreach pin {A B} operand [list $left $right] {
    [eco_iterm $inst $pin] connect [eco12_map $operand $inner $here $prefix]
  }
  set out [odb::dbNet_create $block "${prefix}_[incr eco12_serial]"]
  [eco_iterm $inst Y] connect $out
  eco12_record $inst "$prefix: $op"
  return $out
}

# x > bound on an unsigned word of literals (most significant first)
proc eco12_greater {bits bound} {
  set width [llength $bits]
  set term ""
  for {set index 0} {$index < $width} {incr index} {
    set bit [lindex $bits [expr {$width - 1 - $index}]]
    if {($bound >> $index) & 1} {
      if {$term eq ""} {
        continue
      }
      set term [list and [list lit $bit] $term]
    } else {
      set term [expr {$term eq "" ? [list lit $bit] : [list or [list lit $bit] $term]}]
    }
  }
  return $term
}

# nested ands of the same kind joined into one, so that the mapper balances them
proc eco12_flatten {expr} {
  set op [lindex $expr 0]
  if {$op eq "lit"} {
    return $expr
  }
  set operands {}
  foreach operand [lrange $expr 1 end] {
    set operand [eco12_flatten $operand]
    if {[lindex $operand 0] eq $op} {
      lappend operands {*}[lrange $operand 1 end]
    } else {
      lappend operands $operand
    }
  }
  return [list $op {*}$operands]
}

proc eco12_move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco12_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco12_pin_arrival {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {$found eq ""} {
    eco12_fail "no timing pin [$inst getName]/$pin"
  }
  return [get_property $found arrival_max_rise]
}

proc eco12_pin_slack {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {$found eq ""} {
    return 1e9
  }
  set slack [get_property $found slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# mean clock arrival of each clk_core leaf of the dict, with the timer's
# present parasitics
proc eco12_leaf_arrivals {leaves} {
  set arrivals [dict create]
  dict for {name leaf} $leaves {
    set total 0.0
    set count 0
    set latest 0.0
    foreach iterm [[dict get $leaf net] getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [eco12_pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
        set total [expr {$total + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        incr count
      }
    }
    dict set arrivals $name [list [expr {$count ? $total / $count : 0.0}] $latest $count]
  }
  return $arrivals
}

# clk_core leaves: nets of the tree that drive no clock buffer
proc eco12_clock_leaves {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_leaf_\d+_clk_core$} [$net getName]]} {
      continue
    }
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
      }
    }
    if {!$inner} {
      dict set leaves [$net getName] [dict create net $net place [eco12_location [[eco12_driver $net] getInst]]]
    }
  }
  return $leaves
}


# Endpoints whose setup slack lies under setup ps or whose hold slack lies
# under hold ps, with those slacks, under the timer's present parasitics
proc eco12_watch {setup hold} {
  set watched [dict create]
  foreach {delay limit} [list max $setup min $hold] {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $limit] {
      dict set watched [get_full_name [get_property $path endpoint]] 1
    }
  }
  set slacks [dict create]
  foreach name [dict keys $watched] {
    set pin [get_pins $name]
    dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# The watched endpoints' slacks now, predicted for the routed layout as the
# routed slack plus the change of the estimate since the moves began.
# Returns the worst predicted setup and hold slack, and the number of
# endpoints that break their floors: setup under min(routed, setup floor),
# hold under min(routed, hold floor), or, for a scan input that the hold
# stage can delay (in the dict fixable), the scan floor.
proc eco12_guard {routed estimated floors} {
  lassign $floors setup_floor hold_floor scan_floor fixable
  set worst_setup 1e9
  set worst_hold 1e9
  set broken 0
  dict for {name before} $routed {
    set pin [get_pins $name]
    lassign $before setup hold
    lassign [dict get $estimated $name] setup_estimated hold_estimated
    set setup_now [expr {$setup + [get_property $pin slack_max] - $setup_estimated}]
    set hold_now [expr {$hold + [get_property $pin slack_min] - $hold_estimated}]
    set worst_setup [expr {min($worst_setup, $setup_now)}]
    set worst_hold [expr {min($worst_hold, $hold_now)}]
    set floor [expr {[dict exists $fixable $name] ? $scan_floor : $hold_floor}]
    if {$setup_now < min($setup, $setup_floor) - 0.5 || $hold_now < min($hold, $floor) - 0.5} {
      incr broken
    }
  }
  return [list $worst_setup $worst_hold $broken]
}

# Scan inputs among the watched endpoints that the hold stage can delay: the
# net has a buffered copy, or two free spares that can invert lie within
# reach of its driver (far where the driver has free_slack ps of setup slack)
proc eco12_fixable_inputs {watched reach far free_slack} {
  global eco12_pool
  set fixable [dict create]
  foreach name [dict keys $watched] {
    if {![regexp {^(.*)/SI$} $name -> owner]} {
      continue
    }
    set net [[eco_iterm [eco_find_inst $owner] SI] getNet]
    set copy 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
        set copy 1
      }
    }
    set place [eco12_net_location $net]
    set driver [eco12_driver $net]
    set limit $reach
    if {[eco12_pin_slack [$driver getInst] [[$driver getMTerm] getName]] >= $free_slack} {
      set limit $far
    }
    set free 0
    foreach kind {inv nand2 nor2} {
      foreach spare [dict get $eco12_pool $kind] {
        if {[eco12_distance $place [eco12_location $spare]] <= $limit} {
          incr free
        }
      }
    }
    if {$copy || $free >= 2} {
      dict set fixable $name 1
    }
  }
  return $fixable
}

# A register's clock pin to another leaf, kept only where the guard above
# holds; the estimate is renewed either way
proc eco12_try_leaf {iterm net routed estimated floors} {
  set from [$iterm getNet]
  eco12_move_pin $iterm $net
  estimate_parasitics -placement
  set guard [eco12_guard $routed $estimated $floors]
  if {[lindex $guard 2] > 0} {
    eco12_move_pin $iterm $from
    estimate_parasitics -placement
    return [list 0 {*}$guard]
  }
  return [list 1 {*}$guard]
}

# Clock sinks of clk_core change leaves in two steps, each move kept only
# where the guard holds on the watched endpoints. First the registers named
# early go to the leaf whose clock comes nearest shift ps from theirs, for
# the setup slack of the paths that they launch. Then, while the latest leaf
# comes later than cap ps, one of its registers, the farthest from its buffer
# first, goes to a leaf within reach that comes at least 6 ps earlier and
# drives fewer than limit sinks, the nearest such in arrival. Arrivals are
# estimated from the placement and corrected leaf by leaf by what the
# estimate missed on the routed 1.1 tree (offsets, ps). A register moves at
# most once, and every move is written to the report.
proc eco12_move_clocks {early shift offsets routed estimated floors limit cap reach rounds tries report} {
  set leaves [eco12_clock_leaves]
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] -> key]} {
      dict set registers $key $inst
    }
  }
  set out [open $report w]
  puts $out "# register from to distance_um step predicted_arrival_ps worst_setup_ps worst_hold_ps"
  set done [dict create]
  set moved 0
  estimate_parasitics -placement

  # useful skew for the launching registers of the worst paths
  foreach name $early {
    if {![dict exists $registers $name]} {
      eco12_fail "clock: no register $name"
    }
    set inst [dict get $registers $name]
    set iterm [eco_iterm $inst CLK]
    set from [[$iterm getNet] getName]
    set arrivals [eco12_leaf_arrivals $leaves]
    set now [expr {[eco12_pin_arrival $inst CLK] + [dict get $offsets $from]}]
    set here [eco12_location $inst]
    set candidates {}
    dict for {leaf item} $leaves {
      set distance [eco12_distance $here [dict get $item place]]
      if {$leaf eq $from || $distance > $reach || [lindex [dict get $arrivals $leaf] 2] >= $limit} {
        continue
      }
      set change [expr {[lindex [dict get $arrivals $leaf] 0] + [dict get $offsets $leaf] + 0.15 * $distance - $now}]
      lappend candidates [list [expr {abs($change - $shift)}] $leaf $change $distance]
    }
    set taken 0
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
      lassign $candidate cost leaf change distance
      set result [eco12_try_leaf $iterm [dict get $leaves $leaf net] $routed $estimated $floors]
      if {[lindex $result 0]} {
        puts $out [format "%s %s %s %.1f early %+.1f %.1f %.1f" [$inst getName] $from $leaf $distance $change \
          [lindex $result 1] [lindex $result 2]]
        puts [format "eco12: clock: %s from %s to %s, clock %+.1f ps" $name $from $leaf $change]
        dict set done [$inst getName] 1
        incr moved
        set taken 1
        break
      }
    }
    if {!$taken} {
      puts "eco12: clock: no leaf keeps the guard for $name"
    }
  }

  # the latest leaves
  set latest 0.0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [eco12_leaf_arrivals $leaves]
    set worst ""
    dict for {name item} $arrivals {
      set arrival [expr {[lindex $item 1] + [dict get $offsets $name]}]
      if {$worst eq "" || $arrival > [lindex $worst 1]} {
        set worst [list $name $arrival]
      }
    }
    lassign $worst from latest
    if {$latest <= $cap} {
      break
    }
    set candidates {}
    set source [dict get $leaves $from]
    foreach iterm [[dict get $source net] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [dict exists $done [$inst getName]]} {
        continue
      }
      set here [eco12_location $inst]
      set away [eco12_distance $here [dict get $source place]]
      dict for {name leaf} $leaves {
        set distance [eco12_distance $here [dict get $leaf place]]
        if {$name eq $from || $distance > $reach || [lindex [dict get $arrivals $name] 2] >= $limit} {
          continue
        }
        set arrival [expr {[lindex [dict get $arrivals $name] 1] + [dict get $offsets $name] + 0.15 * $distance}]
        if {$arrival > $latest - 6.0} {
          continue
        }
        lappend candidates [list [expr {$latest - $arrival - $away}] $inst $iterm $name $arrival $distance]
      }
    }
    set taken 0
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
      lassign $candidate cost inst iterm name arrival distance
      set result [eco12_try_leaf $iterm [dict get $leaves $name net] $routed $estimated $floors]
      if {[lindex $result 0]} {
        puts $out [format "%s %s %s %.1f late %.1f %.1f %.1f" [$inst getName] $from $name $distance $arrival \
          [lindex $result 1] [lindex $result 2]]
        dict set done [$inst getName] 1
        incr moved
        set taken 1
        break
      }
    }
    if {!$taken} {
      break
    }
  }
  close $out
  puts [format "eco12: clock: %d registers moved, latest leaf %.1f ps estimated after %d rounds" $moved $latest $round]
}


# the flops of a scan chain in order from its scan-in port, through the
# buffers and inverters between them
proc eco12_trace_chain {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL"} {
    eco12_fail "scan: no port scan_in\[$port\]"
  }
  set net [$bterm getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set queue [list $net]
    set next ""
    while {[llength $queue] > 0 && $next eq ""} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $seen [$next getName]]} {
      eco12_fail "scan: chain $port loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# flop b takes its scan input from flop a
proc eco12_scan_link {a b} {
  eco12_move_pin [eco_iterm $b SI] [[eco_iterm $a QN] getNet]
}

# The longest chain gives runs of flops to the shorter ones until all are
# within one flop of each other. Each run is the one, of all runs of that
# length inside the long chain, that adds the least scan wire where it goes.
proc eco12_balance_chains {chains_file domain report} {
  set stream [open $chains_file]
  set ports {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) (\S+) } $line -> port clock] && $clock eq $domain} {
      lappend ports $port
    }
  }
  close $stream
  set chains [dict create]
  foreach port $ports {
    dict set chains $port [eco12_trace_chain $port]
  }
  set lengths [lmap port $ports {llength [dict get $chains $port]}]
  puts "eco12: scan: $domain chains [join $ports /] hold [join $lengths /] flops"
  set total [tcl::mathop::+ {*}$lengths]
  set count [llength $ports]
  while {1} {
    set sorted [lsort -integer -index 1 [lmap port $ports {list $port [llength [dict get $chains $port]]}]]
    lassign [lindex $sorted 0] short short_length
    lassign [lindex $sorted end] long long_length
    if {$long_length - $short_length <= 1} {
      break
    }
    set size [expr {min($long_length - $total / $count, $total / $count - $short_length)}]
    if {$size < 1} {
      set size 1
    }
    set from [dict get $chains $long]
    set to [dict get $chains $short]
    set from_at [lmap inst $from {eco12_location $inst}]
    set to_at [lmap inst $to {eco12_location $inst}]
    set best ""
    # runs inside the long chain, cut between interior flops
    for {set start 1} {$start + $size < [llength $from] - 1} {incr start} {
      set first [lindex $from_at $start]
      set last [lindex $from_at [expr {$start + $size - 1}]]
      set before [lindex $from_at [expr {$start - 1}]]
      set after [lindex $from_at [expr {$start + $size}]]
      set saved [expr {[eco12_distance $before $after] - [eco12_distance $before $first] - [eco12_distance $last $after]}]
      lassign $first fx fy
      lassign $last lx ly
      for {set at 0} {$at + 1 < [llength $to]} {incr at} {
        lassign [lindex $to_at $at] ax ay
        lassign [lindex $to_at [expr {$at + 1}]] bx by
        set cost [expr {$saved + abs($ax - $fx) + abs($ay - $fy) + abs($lx - $bx) + abs($ly - $by) - abs($ax - $bx) - abs($ay - $by)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $start $at]
        }
      }
    }
    lassign $best cost start at
    set run [lrange $from $start [expr {$start + $size - 1}]]
    eco12_scan_link [lindex $from [expr {$start - 1}]] [lindex $from [expr {$start + $size}]]
    eco12_scan_link [lindex $to $at] [lindex $run 0]
    eco12_scan_link [lindex $run end] [lindex $to [expr {$at + 1}]]
    dict set chains $long [lreplace $from $start [expr {$start + $size - 1}]]
    dict set chains $short [linsert $to [expr {$at + 1}] {*}$run]
    puts [format "eco12: scan: %d flops from chain %s (after %s) into chain %s after %s, %.1f um of scan wire added" \
      $size $long [[lindex $from [expr {$start - 1}]] getName] $short [[lindex $to $at] getName] $cost]
  }
  set out [open $report w]
  foreach port $ports {
    set traced [eco12_trace_chain $port]
    if {[lmap inst $traced {$inst getName}] ne [lmap inst [dict get $chains $port] {$inst getName}]} {
      eco12_fail "scan: chain $port traces other flops than were stitched"
    }
    puts $out "chain $port $domain [llength $traced] 0"
    foreach inst $traced {
      puts $out "  [$inst getName]"
    }
  }
  close $out
  puts "eco12: scan: $domain chains [join $ports /] now hold [join [lmap port $ports {llength [dict get $chains $port]}] /] flops"
}

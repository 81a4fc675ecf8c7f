# Procedures of the release 1.1 ECO on the released routed top: applying the
# patch that eco/scripts/cones.py wrote, placing the new cells among the
# locked released ones, clocking and stitching the new registers, and the
# bookkeeping of what changed.

# odb keeps the brackets of flat names escaped (u_x.y\[3\]); ports' bits not
proc eco_escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [eco_escaped $name]]
  }
  return $inst
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [eco_escaped $name]]
  }
  return $net
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# the pins of every signal net, to find afterwards each net whose pins changed
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "port:[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc eco_changed_nets {before} {
  set changed {}
  set now [eco_net_pins]
  dict for {name pins} $now {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# the patch: lines of inst, net, connect, disconnect, remove, register
proc eco_apply_patch {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set made {}
  set registers {}
  set removed {}
  set counts [dict create inst 0 net 0 connect 0 disconnect 0 remove 0]
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    set kind [lindex $fields 0]
    dict incr counts $kind
    switch -- $kind {
      inst {
        lassign $fields - name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          flow_fail "eco: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master [eco_escaped $name]]
        if {$inst eq "NULL"} {
          flow_fail "eco: cannot make $name"
        }
        lappend made $inst
      }
      net {
        set name [lindex $fields 1]
        if {[$block findNet $name] ne "NULL"} {
          flow_fail "eco: net $name exists"
        }
        odb::dbNet_create $block $name
      }
      connect {
        lassign $fields - inst_name pin net_name
        set inst [eco_find_inst $inst_name]
        set net [eco_find_net $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
          flow_fail "eco: connect $inst_name/$pin to $net_name: [expr {$inst eq "NULL" ? "no cell" : "no net"}]"
        }
        set iterm [eco_iterm $inst $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      disconnect {
        lassign $fields - inst_name pin
        set inst [eco_find_inst $inst_name]
        if {$inst eq "NULL"} {
          flow_fail "eco: disconnect $inst_name/$pin: no cell"
        }
        [eco_iterm $inst $pin] disconnect
      }
      remove {
        set inst [eco_find_inst [lindex $fields 1]]
        if {$inst eq "NULL"} {
          flow_fail "eco: remove [lindex $fields 1]: no cell"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
          }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach name [lsort -unique $nets] {
          set net [$block findNet $name]
          if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
      register {
        lappend registers [eco_find_inst [lindex $fields 1]]
      }
      default {
        flow_fail "eco: unknown patch line: $line"
      }
    }
  }
  puts "eco: patch [dict get $counts inst] cells made, [dict get $counts net] nets, [dict get $counts connect] connections,\
    [dict get $counts disconnect] inputs taken off, [dict get $counts remove] cells removed"
  return [list $made $registers $removed]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First places of the new cells: each at the mean of what it connects to,
# over nets of a few pins, repeated until the new cells settle among the
# released ones, which stay where they are.
proc eco_seed_places {made} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set is_new [dict create]
  foreach inst $made {
    dict set is_new $inst 1
  }
  # released pins' places and the new cells' neighbours
  set neighbours [dict create]
  set fixed [dict create]
  foreach inst $made {
    set fixed_sum {0 0 0}
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 24} {
        continue
      }
      foreach other $pins {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $is_new $other_inst]} {
          lappend others $other_inst
        } else {
          lassign [eco_centre $other_inst] x y
          lassign $fixed_sum sx sy n
          set fixed_sum [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lassign $fixed_sum sx sy n
        set fixed_sum [list [expr {$sx + ([$box xMin] + [$box xMax]) / 2}] [expr {$sy + ([$box yMin] + [$box yMax]) / 2}] [expr {$n + 1}]]
      }
    }
    dict set fixed $inst $fixed_sum
    dict set neighbours $inst $others
  }
  # start: each cell at its released neighbours, else at the mean of all
  set place [dict create]
  set all {0 0 0}
  dict for {inst sum} $fixed {
    lassign $sum sx sy n
    if {$n > 0} {
      dict set place $inst [list [expr {$sx / $n}] [expr {$sy / $n}]]
      lassign $all ax ay an
      set all [list [expr {$ax + $sx / $n}] [expr {$ay + $sy / $n}] [expr {$an + 1}]]
    }
  }
  lassign $all ax ay an
  set middle [list [expr {$ax / max($an, 1)}] [expr {$ay / max($an, 1)}]]
  foreach inst $made {
    if {![dict exists $place $inst]} {
      dict set place $inst $middle
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $made {
      lassign [dict get $fixed $inst] sx sy n
      foreach other [dict get $neighbours $inst] {
        lassign [dict get $place $other] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
      if {$n > 0} {
        dict set next $inst [list [expr {$sx / $n}] [expr {$sy / $n}]]
      } else {
        dict set next $inst [dict get $place $inst]
      }
    }
    set place $next
  }
  foreach inst $made {
    lassign [dict get $place $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# detailed placement of the new cells alone: every other cell is locked
# around it, and its place checked afterwards
# every cell but the given ones LOCKED; returns what eco_unlock needs
proc eco_lock {made} {
  set is_new [dict create]
  foreach inst $made {
    dict set is_new $inst 1
  }
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $is_new $inst]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      continue
    }
    lappend kept [list $inst $status [$inst getLocation] [$inst getOrient]]
    if {$status ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $kept
}

# the locked cells back to their status; fails if any of them moved
proc eco_unlock {kept label} {
  set moved 0
  foreach item $kept {
    lassign $item inst status place orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
      incr moved
      puts "  moved: [$inst getName] from $place to [$inst getLocation]"
    }
  }
  if {$moved > 0} {
    flow_fail "eco: $label: $moved released cells moved"
  }
}

proc eco_place_new {made label {density 0}} {
  set kept [eco_lock $made]
  if {$density > 0} {
    # the new cells spread by the placer among the locked ones, from their
    # seeds, nets weighted by timing
    global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $density
  }
  detailed_placement
  eco_unlock $kept $label
  puts "eco: $label: [llength $made] new cells placed, no released cell moved"
}

# the clock pins of the new registers on clk_core leaf nets near them, each
# leaf up to a fanout of limit
# Only leaves whose clock arrives near the mean of the top's registers
# (within tolerance, in ps, at the slow corner, at the leaf buffer's output)
# serve: some leaves of the tree feed clock gates and sit a level or more
# higher up.
proc eco_join_clock {registers limit tolerance} {
  set block [ord::get_db_block]
  foreach inst $registers {
    if {[[eco_iterm $inst CLK] getNet] ne "NULL"} {
      [eco_iterm $inst CLK] disconnect
    }
  }
  set mean [register_mean_arrival clk_core]
  set leaves {}
  set refused 0
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_clk_core$} [$net getName]]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      incr refused
      continue
    }
    set leaf_mean [pin_arrival "[$driver getName]/Y"]
    if {abs($leaf_mean - $mean) > $tolerance} {
      incr refused
      continue
    }
    lappend leaves [list $net {*}[eco_centre $driver] [expr {[llength [$net getITerms]] - 1}] $leaf_mean]
  }
  puts [format "eco: clock: registers' mean arrival %.1f ps; %d leaves within %.0f ps of it, %d others" \
    $mean [llength $leaves] $tolerance $refused]
  if {[llength $leaves] == 0} {
    flow_fail "eco: no clk_core leaf nets"
  }
  set fanout [dict create]
  foreach leaf $leaves {
    dict set fanout [lindex $leaf 0] [lindex $leaf 3]
  }
  # A register clocked from the branch of the registers it exchanges data
  # with shares their clock path, which on-chip variation then does not
  # count against it. Each register takes, among the leaves within reach
  # whose clock arrives near the mean, the one whose path from the root
  # shares most with the clock paths of its partners (released registers,
  # and new ones once placed), the nearest of those first. Two passes, so
  # that the second sees every new register's leaf.
  set reach [um $::env(ECO_LEAF_REACH)]
  set paths [dict create]
  foreach leaf $leaves {
    dict set paths [[lindex $leaf 0] getName] [eco_clock_path [lindex $leaf 0]]
  }
  # With ECO_LEAF_BRANCH, the new registers keep to one branch of the tree:
  # the deepest node whose leaves near the new registers have room for all
  # of them (with a fifth more), so that their paths among themselves share
  # the clock down to it. (Tried at 1.1: the branch was half the tree, and
  # slack came out worse than by partners alone.)
  set sx 0
  set sy 0
  foreach inst $registers {
    lassign [eco_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $registers]}]
  set cy [expr {$sy / [llength $registers]}]
  set room [dict create]
  set depth_of [dict create]
  foreach leaf $leaves {
    lassign $leaf net lx ly
    if {abs($lx - $cx) + abs($ly - $cy) > 2 * $reach} {
      continue
    }
    set spare [expr {max(0, $limit - [dict get $fanout $net])}]
    set depth 0
    foreach node [dict get $paths [$net getName]] {
      dict incr room $node $spare
      dict set depth_of $node $depth
      incr depth
    }
  }
  set branch ""
  set need [expr {$::env(ECO_LEAF_BRANCH) ? int(ceil(1.2 * [llength $registers])) : 1e9}]
  dict for {node spare} $room {
    if {$spare >= $need && ($branch eq "" || [dict get $depth_of $node] > [dict get $depth_of $branch])} {
      set branch $node
    }
  }
  if {$branch ne ""} {
    set kept {}
    foreach leaf $leaves {
      if {$branch in [dict get $paths [[lindex $leaf 0] getName]]} {
        lappend kept $leaf
      }
    }
    puts "eco: clock: the new registers keep to the branch of $branch (depth [dict get $depth_of $branch],\
      room for [dict get $room $branch] near them), [llength $kept] of its leaves"
    set leaves $kept
  }
  set partner_sets [dict create]
  foreach inst $registers {
    dict set partner_sets $inst [eco_partner_nets $inst]
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    set joined [dict create]
    set distances [dict create]
    foreach inst $registers {
      lassign [eco_centre $inst] x y
      set clock_pin [eco_iterm $inst CLK]
      if {[$clock_pin getNet] ne "NULL"} {
        dict incr fanout [$clock_pin getNet] -1
        $clock_pin disconnect
      }
      # partners' clock paths, by their clock nets now
      set partner_paths {}
      dict for {other count} [dict get $partner_sets $inst] {
        set clock [[$other findITerm CLK] getNet]
        if {$clock eq "NULL"} {
          continue
        }
        set name [$clock getName]
        if {![dict exists $paths $name]} {
          dict set paths $name [eco_clock_path $clock]
        }
        lappend partner_paths [list [dict get $paths $name] $count]
      }
      set best {}
      foreach leaf $leaves {
        lassign $leaf net lx ly
        if {[dict get $fanout $net] >= $limit} {
          continue
        }
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        set shared 0
        if {$distance <= $reach} {
          set path [dict get $paths [$net getName]]
          foreach item $partner_paths {
            lassign $item other count
            incr shared [expr {$count * [eco_common_depth $path $other]}]
          }
        }
        set score [expr {-$shared * 1e9 + $distance}]
        if {$best eq "" || $score < [lindex $best 2]} {
          set best [list $net $distance $score]
        }
      }
      if {$best eq ""} {
        flow_fail "eco: every clk_core leaf has $limit sinks"
      }
      set net [lindex $best 0]
      $clock_pin connect $net
      dict incr fanout $net
      dict incr joined [$net getName]
      dict lappend distances [$net getName] [dbu_to_um [lindex $best 1]]
    }
  }
  set longest 0
  dict for {name count} $joined {
    set far [tcl::mathfunc::max {*}[dict get $distances $name]]
    set longest [expr {max($longest, $far)}]
    puts [format "eco: clock leaf %s: %d new sinks, fanout now %d, farthest %.1f um" $name $count \
      [dict get $fanout [$block findNet $name]] $far]
  }
  puts [format "eco: clock: %d new registers on %d clk_core leaf nets, fanout limit %d, farthest %.1f um" \
    [llength $registers] [dict size $joined] $limit $longest]
  return [dict keys $joined]
}

# the clock buffers from the root down to the driver of a clock net
proc eco_clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend path [$driver getName]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [lreverse $path]
}

proc eco_common_depth {a b} {
  set depth 0
  foreach x $a y $b {
    if {$x ne $y} {
      break
    }
    incr depth
  }
  return $depth
}

# {register: count} of the registers whose outputs reach this register's D
# through logic, and of those that its output reaches
proc eco_partner_nets {inst} {
  set counts [dict create]
  foreach {start direction} [list [[$inst findITerm D] getNet] back [[$inst findITerm QN] getNet] forward] {
    set pending [list $start]
    set seen [dict create]
    set steps 0
    while {[llength $pending] > 0 && $steps < 3000} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen $net 1
      incr steps
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        set master [[$other getMaster] getName]
        if {$direction eq "back" && ![$iterm isOutputSignal]} {
          continue
        }
        if {$direction eq "forward" && [$iterm isOutputSignal]} {
          continue
        }
        if {[string match SDF* $master]} {
          if {$direction eq "forward" && [[$iterm getMTerm] getName] ne "D"} {
            continue
          }
          dict incr counts $other
          continue
        }
        if {[[$other getMaster] isBlock] || [regexp {^(ICG|TAP|FILL)} $master]} {
          continue
        }
        foreach next [$other getITerms] {
          if {($direction eq "back") != [$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $counts
}

# scan enables from the scan_en nets of the nearest released scan flops
proc eco_join_scan_enable {registers limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  set flops {}
  set is_new [dict create]
  foreach inst $registers {
    dict set is_new $inst 1
  }
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $is_new $inst]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend flops [list $net {*}[eco_centre $inst]]
    dict set nets $net [llength [$net getITerms]]
  }
  set joined [dict create]
  foreach inst $registers {
    lassign [eco_centre $inst] x y
    set best {}
    foreach flop $flops {
      lassign $flop net fx fy
      if {[dict get $nets $net] >= $limit} {
        continue
      }
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      flow_fail "eco: every scan_en net has $limit pins"
    }
    set net [lindex $best 0]
    [eco_iterm $inst SE] connect $net
    dict incr nets $net
    dict incr joined [$net getName]
  }
  puts "eco: scan enable: [llength $registers] new registers on [dict size $joined] scan_en nets, up to $limit pins a net"
}

# The new registers go into one clk_core chain as one run, ahead of the
# chain's flop nearest to them; the run follows the nearest neighbour from
# where the chain came from. The chain keeps its ports.
proc eco_stitch {registers chains_file domain report} {
  set block [ord::get_db_block]
  set stream [open $chains_file]
  set chain ""
  set members [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> port clock length]} {
      set chain [expr {$clock eq $domain ? $port : ""}]
    } elseif {[regexp {^block} $line]} {
      set chain ""
    } elseif {$chain ne "" && [regexp {^\s+(\S+)} $line -> name]} {
      dict lappend members $chain $name
    }
  }
  close $stream
  if {[dict size $members] == 0} {
    flow_fail "eco: no $domain chain in $chains_file"
  }
  # the centre of the new registers
  set sx 0
  set sy 0
  foreach inst $registers {
    lassign [eco_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $registers]}]
  set cy [expr {$sy / [llength $registers]}]
  set best {}
  dict for {port names} $members {
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        flow_fail "eco: chain $port flop $name is not in the design"
      }
      lassign [eco_centre $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $port $inst $distance]
      }
    }
  }
  lassign $best port next
  set si [eco_iterm $next SI]
  set incoming [$si getNet]
  # where the chain comes from: the driver of the incoming net, or its port
  set from [eco_centre $next]
  foreach iterm [$incoming getITerms] {
    if {[$iterm isOutputSignal]} {
      set from [eco_centre [$iterm getInst]]
    }
  }
  # nearest neighbour from there
  set left $registers
  set order {}
  lassign $from x y
  while {[llength $left] > 0} {
    set pick {}
    foreach inst $left {
      lassign [eco_centre $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$pick eq "" || $distance < [lindex $pick 1]} {
        set pick [list $inst $distance]
      }
    }
    set inst [lindex $pick 0]
    lappend order $inst
    set left [lsearch -all -inline -not -exact $left $inst]
    lassign [eco_centre $inst] x y
  }
  # wire it: incoming net -> run -> the chain's flop
  $si disconnect
  set previous $incoming
  foreach inst $order {
    set iterm [eco_iterm $inst SI]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [[eco_iterm $inst QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  $si connect $previous
  set length [expr {[llength [dict get $members $port]] + [llength $order]}]
  set out [open $report w]
  puts $out "chain $port $domain $length: [llength $order] new flops ahead of [$next getName]"
  foreach inst $order {
    puts $out "  [$inst getName]"
  }
  close $out
  puts "eco: scan: [llength $order] new flops into chain $port ($domain) ahead of [$next getName], chain now $length flops"
  return [list $port $length]
}

# the new cells' and nets' figures, before and after
proc eco_count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# endpoints that miss setup (slow corner) or hold (both corners), by register
# name without its bit and suffix, into a file; returns the setup count
proc eco_report_failing {file} {
  set out [open $file w]
  set setup_count 0
  foreach {corner delay} {slow max slow min fast min} {
    set groups [dict create]
    foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set key [regsub -all {\\?\[\d+\\?\]} [regsub {\$_.*$} [regsub {/[^/]*$} $pin {}] {}] {}]
      set slack [get_property $path slack]
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack]
      }
      lassign [dict get $groups $key] count worst
      dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
      if {$delay eq "max"} {
        incr setup_count
      }
    }
    puts $out "[expr {$delay eq "max" ? "setup" : "hold"}] $corner: [dict size $groups] groups"
    foreach key [lsort [dict keys $groups]] {
      lassign [dict get $groups $key] count worst
      puts $out [format "  %-60s %5d %9.1f" $key $count $worst]
    }
  }
  close $out
  return $setup_count
}

# Every released cell, and every released net whose pins did not change, is
# held (dont_touch) while the new cells are placed and repaired; returns what
# was held, for eco_release.
proc eco_hold {names_before pins_before} {
  set block [ord::get_db_block]
  set is_touched [dict create]
  foreach name [eco_changed_nets $pins_before] {
    dict set is_touched $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $names_before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $is_touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc eco_new_insts {names_before} {
  set made {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names_before [$inst getName]] && ![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
      lappend made $inst
    }
  }
  return $made
}

# The repair names its cells by a count (rebuffer123, ...), and may take the
# name of a released cell that the patch removed; such a cell is renamed, so
# that no new cell passes for a released one that moved. (Every cell of
# such a name is new: the released one is gone.)
proc eco_rename_reused {released removed_names} {
  set block [ord::get_db_block]
  set removed [dict create]
  foreach name $removed_names {
    dict set removed $name 1
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $removed $name]} {
      set new "eco11_$name"
      while {[$block findInst $new] ne "NULL"} {
        append new _
      }
      $inst rename $new
      incr renamed
    }
  }
  if {$renamed > 0} {
    puts "eco: $renamed new cells renamed off the names of removed released cells"
  }
}

# the share of a square of side window (um) about x y (dbu) that cells cover
proc eco_cell_density {x y window} {
  set block [ord::get_db_block]
  set half [expr {round($window * [$block getDefUnits] / 2.0)}]
  set x0 [expr {$x - $half}]
  set y0 [expr {$y - $half}]
  set x1 [expr {$x + $half}]
  set y1 [expr {$y + $half}]
  set covered 0.0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [regexp {^FILLER} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + double($width) * $height}]
    }
  }
  return [expr {$covered / (4.0 * $half * $half)}]
}

# Spare cells for later metal-only changes: one group at each point of a grid
# over the core, where no macro (with a margin) lies and the cells around
# cover at most the given share of the area, so that they stay out of the
# logic's way. Each group has a scan
# flop, two each of NAND2, NOR2 and inverters, and an AO22 for a mux (the kit
# has no mux cell), with every input on the group's own tie-low cell. The
# flop's clock is tied too, so it holds no state and takes no clock.
proc eco_place_spares {pitch_x pitch_y margin window density} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set kinds {
    flop SDFHx1_ASAP7_75t_R
    nand2_0 NAND2xp5_ASAP7_75t_R
    nand2_1 NAND2xp5_ASAP7_75t_R
    nor2_0 NOR2xp33_ASAP7_75t_R
    nor2_1 NOR2xp33_ASAP7_75t_R
    inv_0 INVx2_ASAP7_75t_R
    inv_1 INVx2_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  if {$tie_master eq "NULL"} {
    flow_fail "eco: spares: no tie cell"
  }

  # macro boxes with the margin
  set keep_out {}
  set margin_dbu [expr {round($margin * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_out [list [expr {[$box xMin] - $margin_dbu}] [expr {[$box yMin] - $margin_dbu}] \
        [expr {[$box xMax] + $margin_dbu}] [expr {[$box yMax] + $margin_dbu}]]
    }
  }

  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set spares {}
  set group 0
  set crowded 0
  for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax] - $margin_dbu} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax] - $margin_dbu} {incr x $step_x} {
      set free 1
      foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      if {[eco_cell_density $x $y $window] > $density} {
        incr crowded
        continue
      }

      set prefix "spare_$group"
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
      set net [odb::dbNet_create $block ${prefix}_low]
      [$tie findITerm L] connect $net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend spares $tie
      set offset [$tie_master getWidth]
      foreach {kind master_name} $kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          flow_fail "eco: spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            $iterm connect $net
          }
        }
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]
        lappend spares $inst
      }
      incr group
    }
  }
  puts "eco: spares: $group groups, $crowded free points left out as crowded"
  return $spares
}

# the spare cells' places, kinds and counts, into a file
proc eco_report_spares {spares file} {
  set dbu [[ord::get_db_block] getDefUnits]
  set counts [dict create]
  set out [open $file w]
  puts $out "# instance master x_um y_um"
  foreach inst $spares {
    set master [[$inst getMaster] getName]
    dict incr counts $master
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f" [$inst getName] $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $out
  set kinds {}
  dict for {master count} $counts {
    lappend kinds "$count $master"
  }
  puts "eco: spares: [llength $spares] cells: [join $kinds {, }]"
}

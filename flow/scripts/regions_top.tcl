# Each chain's output stage (the flops behind out_i, out_q and out_valid, and
# those behind agc_set) is kept to the northern half of the north area above
# that chain, under its pins. The chain west of the delay-line SRAM starts
# east of it.

# flops reached from a port through buffers and at most one gate (the reset
# gate in front of the select register)
proc flops_at_port {port} {
  set flops {}
  set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gates
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^SDF|^DFF} [$master getName]]} {
        lappend flops $inst
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      set through [expr {$gates + ![regexp {^(BUF|HB|INV)} [$master getName]]}]
      if {$through > 1} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"
            && [$other isOutputSignal] != [$iterm isOutputSignal]} {
          lappend pending [list [$other getNet] $through]
        }
      }
    }
  }
  return $flops
}

set delay_box [$delay_sram getBBox]
set north_y [expr {$sram_y + $sram_height + $halo}]
set middle_y [expr {round(($north_y + $core_top) / 2 / $row_height) * $row_height}]

dict for {chain inst} $chains {
  set members {}
  foreach pattern [list "out_i$chain\\\[*" "out_q$chain\\\[*" "out_valid$chain" "agc_set$chain\\\[*"] {
    foreach port [ports_matching $pattern] {
      set members [concat $members [flops_at_port $port]]
    }
  }
  set members [lsort -unique $members]
  if {[llength $members] == 0} {
    flow_fail "no output stage flops found for chain $chain"
  }
  set x0 [dict get $chain_x $chain]
  set x0 [expr {max($x0, [dbu_to_um [$delay_box xMax]] + $halo)}]
  set x1 [expr {[dict get $chain_x $chain] + $chain_width}]
  set region [odb::dbRegion_create $block out_stage$chain]
  odb::dbBox_create $region [um $x0] [um $middle_y] [um $x1] [um $core_top]
  foreach member $members {
    $region addInst $member
  }
  puts [format "regions: %d output stage flops of chain %d at %.1f to %.1f um" [llength $members] $chain $x0 $x1]
}

# Each chain's staging (every cell of its gen_stage[c] scope, the stage
# register of the sample count included) lies in a strip along the south of
# the north area, in that chain's column, so that the long wires from the
# reference generator end on registers beside the chain. The strip is sized
# from the staging's cells at STAGE_UTILIZATION.
set stages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]
      && [regexp {^u_delay_line\.gen_stage\\?\[(\d+)\\?\]\.} [$inst getName] -> chain]} {
    dict lappend stages $chain $inst
  }
}
if {[lsort -integer [dict keys $stages]] ne [lsort -integer [dict keys $chains]]} {
  flow_fail "staging found for chains [lsort [dict keys $stages]], expected one for each chain"
}
set stage_area 0.0
dict for {chain members} $stages {
  set area 0.0
  foreach member $members {
    set master [$member getMaster]
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  set stage_area [expr {max($stage_area, $area)}]
}
set stage_rows [expr {int(ceil($stage_area / $::env(STAGE_UTILIZATION) / $chain_width / $row_height))}]
set stage_top [expr {$north_y + $stage_rows * $row_height}]
dict for {chain members} $stages {
  set x0 [dict get $chain_x $chain]
  set x0 [expr {max($x0, [dbu_to_um [$delay_box xMax]] + $halo)}]
  set x1 [expr {[dict get $chain_x $chain] + $chain_width}]
  set region [odb::dbRegion_create $block stage$chain]
  odb::dbBox_create $region [um $x0] [um $north_y] [um $x1] [um $stage_top]
  foreach member $members {
    $region addInst $member
  }
  puts [format "regions: %d staging cells of chain %d at %.1f to %.1f um, %d rows" \
    [llength $members] $chain $x0 $x1 $stage_rows]
}

# The reference generator, the delay line's shared logic and the register
# port stay in the west, beside the delay-line SRAM, between the staging
# strip and the north pins' stage, over the two western chains' columns.
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
    continue
  }
  foreach module $::env(WEST_MODULES) {
    if {[string match "$module.*" [$inst getName]]} {
      lappend members $inst
      break
    }
  }
}
set x0 [expr {[dbu_to_um [$delay_box xMax]] + $halo}]
set x1 [expr {[dict get $chain_x 1] + $chain_width}]
set region [odb::dbRegion_create $block west]
odb::dbBox_create $region [um $x0] [um $stage_top] [um $x1] [um $middle_y]
foreach member $members {
  $region addInst $member
}
puts [format "regions: %d cells of %s in the west at %.1f to %.1f um" [llength $members] $::env(WEST_MODULES) $x0 $x1]

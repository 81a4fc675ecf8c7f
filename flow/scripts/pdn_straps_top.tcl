# M6 straps between those of the core grid, at 2.7 um over the whole core,
# since the SRAMs draw their current up through the M5 straps of their grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213

# a pair of M7 straps over the middle of every SRAM without one of the core
# grid's there, so that its current reaches M7 within half its width on M6
set block [ord::get_db_block]
set core_x [dbu_to_um [[$block getCoreArea] xMin]]
set core_x1 [dbu_to_um [[$block getCoreArea] xMax]]
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set sram_straps 0
set sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram7_256x32}} {
    continue
  }
  set box [$inst getBBox]
  lappend sram_spans [list [expr {[$box yMin] - [um $::env(MACRO_HALO)]}] [expr {[$box yMax] + [um $::env(MACRO_HALO)]}]]
  set middle [expr {[dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_x}]
  set phase [expr {fmod($middle - $m7_offset - $m7_pair / 2, $m7_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m7_pitch}]
  }
  if {min($phase, $m7_pitch - $phase) < $m7_pair + $m7_spacing} {
    continue
  }
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [format %.3f [expr {$middle - $m7_pair / 2}]] -number_of_straps 1
  incr sram_straps
}

# The rows beside the SRAMs, within their halo, are short, and the core's M5
# straps at 5.4 um can leave a cell a few um of thin rail from its nearest
# via; the clock buffers of the SRAM branches there drew the worst drop. Each
# such row gets M5 straps until no point of it is more than 1.35 um from the
# middle of a strap pair.
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [dbu_to_um [$box xMin]]
  set x1 [dbu_to_um [$box xMax]]
  set beside 0
  foreach span $sram_spans {
    lassign $span y0 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set beside 1
    }
  }
  if {$beside && $x1 - $x0 < $::env(SHORT_ROW)} {
    dict set segments [list $x0 $x1] 1
  }
}
set row_straps 0
foreach segment [dict keys $segments] {
  lassign $segment x0 x1
  set middles {}
  for {set x [expr {$core_x + $m5_offset + $m5_pair / 2}]} {$x < $core_x1} {set x [expr {$x + $m5_pitch}]} {
    lappend middles $x
  }
  while 1 {
    set worst 0
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 0.054}]} {
      set distance [tcl::mathfunc::min {*}[lmap middle $middles {expr {abs($x - $middle)}}]]
      if {$distance > $worst} {
        set worst $distance
        set at $x
      }
    }
    if {$worst <= 1.35} {
      break
    }
    set at [expr {min(max($at, $x0 + $m5_pair / 2), $x1 - $m5_pair / 2)}]
    lappend middles $at
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
      -offset [format %.3f [expr {$at - $m5_pair / 2 - $core_x}]] -number_of_straps 1
    incr row_straps
  }
}
puts "grid: $sram_straps M7 strap pairs over SRAMs and $row_straps M5 pairs over [dict size $segments] short rows"

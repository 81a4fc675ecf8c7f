source flow/scripts/util.tcl
source flow/scripts/setup.tcl
source flow/scripts/sram_row.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]

# macros by query
set chains {}
set weight_srams {}
set delay_sram NULL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "spc_chain" && [regexp {u_chain(\d+)} $name -> chain]} {
    dict set chains $chain $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {g_chain\\?\[(\d+)\\?\]\.g_wram\\?\[(\d+)\\?\]} $name -> chain index]} {
    dict set weight_srams $chain $index $inst
  } elseif {$master eq "fakeram7_256x32"} {
    set delay_sram $inst
  }
}
if {[dict size $chains] != 4 || [dict size $weight_srams] != 4 || $delay_sram eq "NULL"} {
  flow_fail "expected four chains, their weight SRAMs and the delay-line SRAM"
}

# outline
# the sizes are fixed by the settings; the views must fit them
set chain_width $::env(CHAIN_WIDTH)
set chain_height $::env(CHAIN_HEIGHT)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set chain_master [$db findMaster spc_chain]
set view_width [dbu_to_um [$chain_master getWidth]]
set view_height [dbu_to_um [$chain_master getHeight]]
if {abs($view_width - $chain_width) > 0.001 || abs($view_height - $chain_height) > 0.001} {
  flow_fail [format "the chain's view is %.3f x %.3f um, the outline has %.3f x %.3f" \
    $view_width $view_height $chain_width $chain_height]
}
set sram_master [$db findMaster fakeregfile_64x64]
set sram_width [dbu_to_um [$sram_master getWidth]]
set sram_height [dbu_to_um [$sram_master getHeight]]
set delay_master [$db findMaster fakeram7_256x32]
set delay_height [dbu_to_um [$delay_master getHeight]]
set row_height 0.27

# across: four chains, three equal channels and the margins
set core_x [expr {double($::env(CORE_MARGIN_X))}]
set core_y [expr {double($::env(CORE_MARGIN_Y))}]
set core_width [expr {$die_width - 2 * $core_x}]
set core_top [expr {$die_height - $core_y}]
set core_height [expr {$core_top - $core_y}]
set chain_pitch [expr {($core_width - $chain_width) / 3}]
set channel [expr {$chain_pitch - $chain_width}]
set faults {}
if {abs($chain_pitch / 0.432 - round($chain_pitch / 0.432)) > 1e-6} {
  lappend faults [format "chain pitch %.3f um is off the 0.432 um grid" $chain_pitch]
}
if {abs($core_width / 0.054 - round($core_width / 0.054)) > 1e-6} {
  lappend faults [format "core width %.3f um is off the site grid" $core_width]
}
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  lappend faults [format "core height %.3f um is not whole rows" $core_height]
}
if {$channel < $::env(CHAIN_CHANNEL) || $channel > $::env(CHAIN_CHANNEL_MAX)} {
  lappend faults [format "channel between chains %.3f um, outside %s to %s" $channel \
    $::env(CHAIN_CHANNEL) $::env(CHAIN_CHANNEL_MAX)]
}

# up: band, chains, weight SRAMs, delay-line SRAM; one row between band and
# chains is cut with the row halo below
set chain_y [expr {$core_y + ($::env(BAND_ROWS) + 1) * $row_height}]
set sram_y [expr {ceil(($chain_y + $chain_height + $::env(SRAM_GAP)) / $row_height) * $row_height}]
set delay_y [expr {ceil(($sram_y + $sram_height + $::env(SRAM_GAP)) / $row_height) * $row_height}]
set needed_top [expr {ceil(($delay_y + $delay_height + $::env(NORTH_MARGIN)) / $row_height) * $row_height}]
if {$needed_top > $core_top + 0.001} {
  lappend faults [format "the stack needs a core top of %.3f um, the outline gives %.3f" $needed_top $core_top]
}
dict for {chain srams} $weight_srams {
  foreach sram [sram_row $chain_width [dict size $srams] $sram_width $::env(SRAM_CHANNEL) $::env(SRAM_PIN_MARGIN)] {
    set x [dict get $sram x]
    if {$x < 0 || $x + $sram_width > $chain_width} {
      lappend faults [format "weight SRAM %d of chain %d lies outside its chain's column" [dict get $sram index] $chain]
    }
  }
}
set area [expr {$die_width * $die_height}]
if {$area > $::env(DIE_AREA_MAX)} {
  lappend faults [format "die area %.1f um2 over %s" $area $::env(DIE_AREA_MAX)]
}
puts [format "outline: chain %.3f x %.3f um, pitch %.3f, channel %.3f um" \
  $chain_width $chain_height $chain_pitch $channel]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, %.1f um2" \
  $core_width $core_height $die_width $die_height $area]
if {[llength $faults] > 0} {
  flow_fail "the outline does not fit: [join $faults {; }]"
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

# macros
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

dict for {chain inst} $chains {
  set x [expr {$core_x + $chain * $chain_pitch}]
  dict set chain_x $chain $x
  place_fixed $inst $x $chain_y R0
  foreach sram [sram_row $chain_width [dict size [dict get $weight_srams $chain]] \
      $sram_width $::env(SRAM_CHANNEL) $::env(SRAM_PIN_MARGIN)] {
    set sram_x [expr {ceil(($x + [dict get $sram x]) / 0.054) * 0.054}]
    place_fixed [dict get $weight_srams $chain [dict get $sram index]] $sram_x $sram_y [dict get $sram orient]
  }
}

# the delay line in the west, mirrored so that its pins face the logic
set delay_x [expr {$core_x + $::env(MACRO_HALO)}]
place_fixed $delay_sram $delay_x $delay_y MY

# keep-outs
# channels between chains stay free of top cells above the band
set halo $::env(MACRO_HALO)
for {set chain 0} {$chain < 3} {incr chain} {
  set x0 [expr {[dict get $chain_x $chain] + $chain_width}]
  create_blockage -region [list $x0 $chain_y [expr {$x0 + $channel}] [expr {$chain_y + $chain_height}]]
}

# the rows beside each SRAM pin edge are kept for the repair buffers of the
# SRAM wires; placement keeps out, repair does not
dict for {chain inst} $chains {
  set spans {}
  foreach sram [sram_row $chain_width [dict size [dict get $weight_srams $chain]] \
      $sram_width $::env(SRAM_CHANNEL) $::env(SRAM_PIN_MARGIN)] {
    lappend spans [dict get $sram channel]
  }
  foreach span [lsort -unique $spans] {
    lassign $span x0 x1
    set x [dict get $chain_x $chain]
    create_blockage -soft -region [list [expr {$x + $x0}] $sram_y [expr {$x + $x1}] [expr {$sram_y + $sram_height}]]
  }
}

# SRAMs keep a halo on the three sides without pins (left edge in R0)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram7_256x32}} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[dbu_to_um [$box xMin]] - $halo}]
  set x1 [expr {[dbu_to_um [$box xMax]] + $halo}]
  if {[$inst getOrient] eq "R0"} {
    set x0 [dbu_to_um [$box xMin]]
  } else {
    set x1 [dbu_to_um [$box xMax]]
  }
  create_blockage -region [list [expr {max($core_x, $x0)}] [expr {[dbu_to_um [$box yMin]] - $halo}] \
    $x1 [expr {[dbu_to_um [$box yMax]] + $halo}]]
}

# taps
# rows are cut one row above and below macros, so that no rail runs along a
# macro's edge, and the band under the chains keeps its four rows; the
# blockages above keep the wider SRAM halos
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y 0.2

# pins and receive port buffers
source flow/scripts/pins_top.tcl

# output stages under their chain's north pins
source flow/scripts/regions_top.tcl

# power grid
source $::env(PDN_TCL)
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# scan flops, then the constraints
source flow/scripts/scan_swap.tcl
global_connect
read_constraints
source flow/scripts/checks.tcl
check_constraints 0
check_macros

set report [open $::env(STAGE_DIR)/outline.txt w]
puts $report [format "chain_um %.3f %.3f" $chain_width $chain_height]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
close $report

write_stage $::env(STAGE_DIR) floorplan

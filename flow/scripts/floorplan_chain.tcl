source flow/scripts/util.tcl
source flow/scripts/setup.tcl
source flow/scripts/sram_row.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# outline, fixed by the settings
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set row_height [dbu_to_um [[find_site $::env(PLACE_SITE)] getHeight]]
if {$die_width * $die_height > $::env(DIE_AREA_MAX)} {
  flow_fail [format "die %.3f x %.3f um is %.1f um2, over %s um2" \
    $die_width $die_height [expr {$die_width * $die_height}] $::env(DIE_AREA_MAX)]
}

# The width is a whole number of M5 pitches (0.048) and sites (0.054), so
# that the receive pins land on the top's tracks wherever the top puts the
# chain, and the height a whole number of rows.
foreach {size unit what} [list $core_width 0.432 "0.432 um (sites and M5 tracks)" \
    $core_height $row_height "rows of $row_height um"] {
  if {abs($size / $unit - round($size / $unit)) > 1e-6} {
    flow_fail "core size $size um is not a whole number of $what"
  }
}

# cells before the taps
set synth_area [std_cell_area]
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
    incr flops
  }
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# fit: the sum that sized the outline, with the taps as placed
set tap_area [expr {[std_cell_area] - $synth_area}]
set scan_area [expr {$flops * $::env(SCAN_AREA_PER_FLOP)}]
set repair_area [expr {$synth_area * $::env(REPAIR_ALLOWANCE)}]
set needed [expr {($synth_area + $scan_area + $tap_area + $repair_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_area [expr {$core_width * $core_height}]
puts [format "outline: %d flops, cells %.1f um2, scan %.1f, taps %.1f, repair %.1f" \
  $flops $synth_area $scan_area $tap_area $repair_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, %.0f um2 of core needed at %s%%" \
  $core_width $core_height $die_width $die_height $needed $::env(CORE_UTILIZATION)]
if {$needed > $core_area} {
  flow_fail [format "the netlist needs %.0f um2 of core at %s%% utilization, the fixed core of %.2f x %.2f um has %.0f um2" \
    $needed $::env(CORE_UTILIZATION) $core_width $core_height $core_area]
}

# pins
source flow/scripts/pins_chain.tcl

# power grid
source $::env(PDN_TCL)
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# scan flops, then the constraints, which name the swapped instances
source flow/scripts/scan_swap.tcl
global_connect
read_constraints
source flow/scripts/checks.tcl
check_constraints 0

# record of the outline for the floorplan check
set report [open $::env(STAGE_DIR)/outline.txt w]
puts $report "flops $flops"
puts $report [format "synth_area_um2 %.3f" $synth_area]
puts $report [format "scan_area_um2 %.3f" $scan_area]
puts $report [format "tap_area_um2 %.3f" $tap_area]
puts $report [format "repair_area_um2 %.3f" $repair_area]
puts $report [format "needed_core_um2 %.3f" $needed]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
close $report

write_stage $::env(STAGE_DIR) floorplan

# Release 1.1 ECO, first stage: the functional patch on the released routed
# top. The patch (eco/scripts/cones.py) copies the changed registers' cones
# of the 1.1 netlist into the database and sweeps the gates that then drive
# nothing. The new cells are placed in free rows with every released cell
# locked, the new registers become scan flops joined to clk_core leaves, to
# scan_en and to one of the top's clk_core chains, and timing is repaired on
# the new cells alone. The wires of every net whose pins changed are taken
# off and the changed nets are routed globally; detailed routing follows in
# the next stage (eco_route.tcl), which starts from this stage's database.
source flow/scripts/util.tcl
source $::env(ECO_TOOL_HOOKS)
source flow/scripts/corners_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_top.tcl
source eco/scripts/eco_lib.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
set block [ord::get_db_block]
set stage $::env(STAGE_DIR)

# the released layout's timing, on its extracted wires
extract_routed $stage/before.spef
report_corner_slack $stage/before_slack.txt
set before [timing_figures]
set cells_before [eco_count_cells]
set pins_before [eco_net_pins]
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
# the released cells, for the later stages' holds
set out [open $stage/released_cells.txt w]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    puts $out [$inst getName]
  }
}
close $out

# the patch, with the fillers out of the way
remove_fillers
global_route -start_incremental
lassign [eco_apply_patch $::env(ECO_PATCH)] made registers removed
global_connect
set out [open $stage/removed.txt w]
foreach item $removed {
  puts $out [join $item \t]
}
close $out
eco_seed_places $made

# The new registers are clocked from their seeds, so that the placer sees
# their paths, and again from their places once these are legal.
set leaves [eco_join_clock $registers $::env(ECO_LEAF_FANOUT) $::env(ECO_LEAF_TOLERANCE)]
set held [eco_hold $names_before $pins_before]
estimate_parasitics -placement
eco_place_new $made patch $::env(ECO_PLACE_DENSITY)
eco_release $held
set made [eco_new_insts $names_before]

# the new registers as scan flops like the rest: clock, scan enable, chain
set leaves [eco_join_clock $registers $::env(ECO_LEAF_FANOUT) $::env(ECO_LEAF_TOLERANCE)]
eco_join_scan_enable $registers $::env(ECO_SE_FANOUT)
lassign [eco_stitch $registers $::env(ECO_SCAN_CHAINS) clk_core $stage/scan_chain.txt] chain_port chain_length

# Timing repair of the new cells: every released cell, and every released
# net whose pins did not change, is held. The timer takes the released
# extraction for the held nets and estimates the others from the placement.
set touched [eco_changed_nets $pins_before]
set out [open $stage/touched_patch.txt w]
puts $out [join $touched \n]
close $out
set held [eco_hold $names_before $pins_before]
estimate_parasitics -placement
exec python3 eco/scripts/spef_filter.py $stage/before.spef $stage/touched_patch.txt > $stage/held.spef 2>@ stdout
read_spef $stage/held.spef
report_corner_slack $stage/patched_slack.txt
set patched [timing_figures]
report_worst_paths $stage/patched_paths.txt
eco_report_failing $stage/patched_failing.txt
# The new cells' area counts for little against the period here, so the
# repair may spend it (the tool's default trades 1.2 % of area for 1 % of
# the period); the released cells are locked as well as held.
eco_repair_price $::env(ECO_AREA_PER_PERIOD)
set kept [eco_lock [eco_new_insts $names_before]]
repair_design
repair_timing -setup -skip_cell_moves -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_unlock $kept repair
eco_release $held

# the repair's cells to legal places, the released ones locked
set made_all [eco_new_insts $names_before]
eco_place_new $made_all repair
report_corner_slack $stage/repaired_slack.txt
set repaired [timing_figures]
report_worst_paths $stage/repaired_paths.txt
eco_report_failing $stage/repaired_failing.txt

eco_rename_reused $names_before [lmap item $removed {lindex $item 0}]

# spare cells in the free rows, after the logic has taken its places
set spares [eco_place_spares $::env(ECO_SPARE_PITCH_X) $::env(ECO_SPARE_PITCH_Y) $::env(ECO_SPARE_MARGIN) \
  $::env(ECO_SPARE_WINDOW) $::env(ECO_SPARE_DENSITY)]
global_connect
eco_place_new $spares spares
eco_report_spares $spares $stage/spares.txt

# wires of every net whose pins changed, then the global routes of the changed nets
set touched [eco_changed_nets $pins_before]
set out [open $stage/touched.txt w]
puts $out [join $touched \n]
close $out
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
set guided 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] > 0} {
    incr guided
  }
}

set cells_after [eco_count_cells]
puts [format "eco: cells %d to %d: %d new (%d from the patch, %d from repair, %d spares), %d removed" $cells_before $cells_after \
  [expr {[llength $made_all] + [llength $spares]}] [llength $made] [expr {[llength $made_all] - [llength $made]}] [llength $spares] [llength $removed]]
puts "eco: [llength $touched] nets with changed pins, $destroyed of them had wires, $guided have global routes"
foreach {label figures} [list released $before patched $patched repaired $repaired] {
  puts [format "eco: timing %-8s setup %.1f ps (total %.1f), hold slow %.1f ps, hold fast %.1f ps" $label \
    [dict get $figures setup] [dict get $figures setup_total] [dict get $figures hold_slow] [dict get $figures hold_fast]]
}
puts "eco: scan chain $chain_port now $chain_length flops (SCAN_MAX_LENGTH $::env(SCAN_MAX_LENGTH))"

write_stage $stage edit

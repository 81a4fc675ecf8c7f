set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds
# the first library sets ps and fF, so the SRAM views (ns, pF) come last
foreach lib [split [string trim $::env(SYNTH_LIBS)]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

# cells
# flops must have a scan twin (DFFHQN, DFFLQN), and clock gates come only
# from the RTL, so scan flops, gates, latches and the x4 flops are barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# registers
# every RTL register stays under its own name and polarity, for the RTL
# comparison at sign-off and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources [split [string trim $::env(SYNTH_FILES)]]
set blackbox ""
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set blackbox $::env(SYNTH_BLACKBOX)
}
if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# constraints, functional mode
set spc_mode func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# margin for placement
# a late cell derate 5% above the layout's leaves room for real wires, for
# about 1% of area
set_timing_derate -late -cell_delay 1.10

# the tops build at high effort, which also builds at medium and keeps the
# better: at medium the mapping of the rate loop's sums hangs on the order of
# the gates, and a change elsewhere in the top drew one 56 ps slower
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_stat.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
report_memories > $out/synth_memories.txt

# cell counts by kind
set counts [dict create cells 0 flops 0 buffers 0 slvt 0 lvt 0 rvt 0 macros 0 gates 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  if {[string match DFF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts gates }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { dict incr counts buffers }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts lvt
  } else {
    dict incr counts rvt
  }
}
set file [open $out/synth_counts.txt w]
dict for {kind count} $counts { puts $file "$kind $count" }
set area 0.0
foreach cell [get_cells *] {
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}
puts $file "area_um2 [format %.1f $area]"
set cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
puts $file "slvt_share [format %.3f [expr {double([dict get $counts slvt]) / $cells}]]"
close $file

write_netlist $out/synth.v

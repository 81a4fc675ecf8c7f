# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The constraints come without their driving cells,
# which the timing model would count into every arc. The hook file
# (HANDOFF_TOOL_HOOKS) sets the timer to read the layout as sign-off's timer
# does.
proc handoff_fail {message} {
  puts "HANDOFF-FAIL: $message"
  exit 1
}

foreach name {HANDOFF_TOOL_HOOKS HANDOFF_CORNER HANDOFF_DB HANDOFF_SDC HANDOFF_SPEF HANDOFF_CHAIN_LIB HANDOFF_OUT HANDOFF_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_fail "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow typical fast}} {
  handoff_fail "unknown corner $corner"
}
set_thread_count $::env(HANDOFF_THREADS)

# libraries of the corner
# The first library sets the units (ps, fF), so the SRAM views (ns, pF) come
# after the cells. The SRAMs have a typical view only, which every corner takes.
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
read_liberty $::env(HANDOFF_CHAIN_LIB)

read_db $::env(HANDOFF_DB)
source $::env(HANDOFF_TOOL_HOOKS)
handoff_timer_as_signoff
set name [[ord::get_db_block] getName]

# constraints of the functional mode, without driving cells
set ::spc_mode func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set out $::env(HANDOFF_OUT)
file mkdir $out
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
puts "handoff: $out/${name}_$corner.lib"

# the abstract once, in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  puts "handoff: $out/$name.lef"
}

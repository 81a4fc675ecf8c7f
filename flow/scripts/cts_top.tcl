source flow/scripts/util.tcl
source flow/scripts/corners_top.tcl
source flow/scripts/checks.tcl
source flow/scripts/clock_top.tcl

read_stage $::env(INPUT_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The floorplan puts the SRAMs on the row grid, which leaves their M4 pins
# off the M4 tracks, where the router finds no access. Each SRAM is moved up
# onto the tracks (less than one pitch), and the grid is built again over
# the moved macros, with extra M6 straps for the drop at the SRAMs.
set pitch [um 0.048]
set offset [um 0.012]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {fakeregfile_64x64 fakeram7_256x32}} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  lassign [$inst getLocation] x y
  set shift [expr {($pitch - ($y + $pin_y - $offset) % $pitch) % $pitch}]
  if {$shift != 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
  }
}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PDN_TCL)
source flow/scripts/pdn_straps_top.tcl
pdngen
check_macros
detailed_placement

set chain_insertion [chain_insertion_taken]
puts [format "clock: chain insertion taken as %.1f ps" $chain_insertion]

# geometry
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "spc_chain" && [regexp {u_chain(\d+)} $name -> chain]} {
    dict set chains $chain $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {g_chain\\?\[(\d+)\\?\]} $name -> chain]} {
    dict lappend weight_srams $chain $inst
  } elseif {$master eq "fakeram7_256x32"} {
    set delay_sram $inst
  }
}
set chain_top [dbu_to_um [[[dict get $chains 0] getBBox] yMax]]
set sram_bottom [dbu_to_um [[[lindex [dict get $weight_srams 0] 0] getBBox] yMin]]
set trunk_y [expr {($chain_top + $sram_bottom) / 2.0}]
set root_pin [[$block findBTerm clk_core] getBBox]
set root_x [dbu_to_um [expr {([$root_pin xMin] + [$root_pin xMax]) / 2}]]
set root_y [expr {[dbu_to_um [[$block getCoreArea] yMax]] - 1.0}]
dict for {chain inst} $chains {
  dict set pin_x $chain [pin_x [$inst findITerm clk_core]]
}

# The chain pins, the weight SRAMs and the delay-line SRAM come off the port
# net for a trunk of their own. The tree builder then balances the top's
# registers, gated groups included, from the pin.
set port_net [[$block findBTerm clk_core] getNet]
dict for {chain inst} $chains {
  [$inst findITerm clk_core] disconnect
}
dict for {chain srams} $weight_srams {
  foreach sram $srams {
    foreach pin {rclk wclk} {
      [$sram findITerm $pin] disconnect
    }
  }
}
[$delay_sram findITerm clk] disconnect

# options of the tree builder that the tool set adds, such as a skew bound
set tree_args {}
if {[info exists ::env(TOP_CTS_TOOL_ARGS)]} {
  set tree_args $::env(TOP_CTS_TOOL_ARGS)
}
clock_tree_synthesis -buf_list $::env(CLOCK_TREE_CELLS) {*}$tree_args
set register_roots {}
foreach iterm [$port_net getITerms] {
  lappend register_roots [[$iterm getInst] getName]
}

# trunk
# root at the pin, a centre between the chain pins in the gap above the
# chains, one node a pair of chains and a driver at each chain pin, so that
# the four chain pins see equal wire and equal cells
set trunk [clock_buffer clk_trunk_root $::env(CLOCK_ROOT_CELL) $root_x $root_y $port_net]
set x0 [dict get $pin_x 0]
set x1 [dict get $pin_x 1]
set x2 [dict get $pin_x 2]
set x3 [dict get $pin_x 3]
set centre [clock_buffer clk_trunk_centre $::env(CLOCK_ROOT_CELL) [expr {($x0 + $x3) / 2}] $trunk_y $trunk]
set west [clock_buffer clk_trunk_west $::env(CLOCK_TRUNK_CELL) [expr {($x0 + $x1) / 2}] $trunk_y $centre]
set east [clock_buffer clk_trunk_east $::env(CLOCK_TRUNK_CELL) [expr {($x2 + $x3) / 2}] $trunk_y $centre]
set pair_net [dict create 0 $west 1 $west 2 $east 3 $east]
dict for {chain inst} $chains {
  set net [clock_buffer clk_chain$chain $::env(CLOCK_TRUNK_CELL) [dict get $pin_x $chain] $trunk_y [dict get $pair_net $chain]]
  [$inst findITerm clk_core] connect $net
}

# weight SRAMs: a branch a chain from its pair node, from the gap under the
# middle of the SRAMs' clock pins
set sram_nets {}
dict for {chain srams} $weight_srams {
  set xs {}
  foreach sram $srams {
    lappend xs [pin_x [$sram findITerm wclk]]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set net [clock_buffer clk_sram$chain $::env(CLOCK_TRUNK_CELL) $x $trunk_y [dict get $pair_net $chain]]
  foreach sram $srams {
    foreach pin {rclk wclk} {
      [$sram findITerm $pin] connect $net
    }
  }
  lappend sram_nets [$net getName]
}

# the delay-line SRAM from the root, with a tree of its own along the way to
# the west
set delay_net [clock_buffer clk_delay_sram $::env(CLOCK_TRUNK_CELL) $root_x [expr {$root_y - 2.0}] $trunk]
[$delay_sram findITerm clk] connect $delay_net
lappend sram_nets [$delay_net getName]

detailed_placement
set count [llength [get_cells clkbuf*]]
set sram_tree_args $tree_args
if {[info exists ::env(TOP_SRAM_CTS_TOOL_ARGS)]} {
  set sram_tree_args $::env(TOP_SRAM_CTS_TOOL_ARGS)
}
clock_tree_synthesis -clk_nets $sram_nets -buf_list $::env(CLOCK_TREE_CELLS) {*}$sram_tree_args
if {[llength [get_cells clkbuf*]] < $count} {
  flow_fail "the SRAM branches took cells of the register tree"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branches are padded with buffers at their head until each meets its
# target at the slow corner (clock_targets): the top's registers at the
# chain pins plus the chain's insertion, each weight SRAM and the delay-line
# SRAM that less the lead that the SRAM inputs' hold asks for. The trunk's
# root is padded first if the registers would be late even without pads.
set chain_pin_arrival [mean_arrival [get_pins u_chain*/clk_core]]
set register_arrival [register_mean_arrival clk_core]
puts [format "clock: chain pins %.1f ps, registers %.1f ps before padding" $chain_pin_arrival $register_arrival]
if {$register_arrival > $chain_pin_arrival + $chain_insertion + $::env(CLOCK_PAD_LATE)} {
  pad_branch clk_trunk_root [expr {$register_arrival - $chain_insertion}] [get_pins u_chain*/clk_core]
}
foreach branch [clock_targets $register_roots] {
  pad_branch {*}$branch
}

foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|chain|sram|delay|pad)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
report_clock_plan $::env(STAGE_DIR)/clock_plan.txt

# port buffers
# Repair takes out port buffers that timing has no use for, and sign-off
# asks for one at every port that switches, so each port net that meets
# logic gets a buffer of its own, kept by dont_touch. The receive ports keep
# their matched buffers in the band.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk_core|cfg_clk|rx_|scan_en$|scan_mode$)} $name]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [llength [$net getITerms]] > 1} {
      set bare 1
    }
  }
  if {$bare} {
    set label [regsub -all {[\[\]]} $name _]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_$label -net_name port_${label}_net]
    set_dont_touch $buffer
  }
}

# timing repair against the built tree, both corners
# scan_en and scan_mode are constant in both modes, and repair leaves the
# nets of ports under case analysis alone, so the case is lifted while the
# design is repaired for slew and load
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect

check_supplies
estimate_parasitics -placement
report_corner_slack $::env(STAGE_DIR)/clock_slack.txt
report_worst_paths $::env(STAGE_DIR)/worst_paths.txt
report_clock_plan $::env(STAGE_DIR)/clock_plan.txt
report_design_area
write_stage $::env(STAGE_DIR) cts

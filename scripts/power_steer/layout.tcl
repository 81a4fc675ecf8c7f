# libraries and layout of one level, for the power sessions
proc power_fail {message} {
  puts "POWER-FAIL: $message"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    power_fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {name} {
  set path [require_env $name]
  if {![file exists $path]} {
    power_fail "$path is missing ($name)"
  }
  return [file normalize $path]
}

suppress_msg 1212
set def [require_file POWER_DEF]
set out [require_env POWER_OUT]
set extra_lefs [expr {[info exists ::env(POWER_LEFS)] ? $::env(POWER_LEFS) : ""}]
set extra_libs [expr {[info exists ::env(POWER_LIBS)] ? $::env(POWER_LIBS) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
# The cells come in three thresholds and five groups, each at its own release.
# The SRAM stand-ins and the chain's view come last, because the first library
# sets the units (ps, fF).
set lib_dir $platform/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}

# The activity search stops at a clock-to-output arc of a cell that has no
# register model, and would leave everything behind the SRAMs' read data and
# the chains' outputs without activity. Those arcs are read as combinational,
# from copies beside the outputs.
proc read_block_liberty {lib} {
  if {![file exists $lib]} {
    power_fail "$lib is missing"
  }
  set file [open $lib r]
  set text [read $file]
  close $file
  regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text
  set copy $::out.[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}

foreach macro {fakeregfile_64x64 fakeram7_256x32} {
  read_block_liberty $lib_dir/$macro.lib
}
foreach lib $extra_libs {
  read_block_liberty $lib
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $extra_lefs {
  if {![file exists $lef]} {
    power_fail "$lef is missing"
  }
  read_lef $lef
}
read_def $def

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m7_offset 2.0
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default M6 to M7 cuts stand 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply stripes, two to each stripe pitch
# of the core's M5, for the vias that carry a weight SRAM's current
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram7_256x32} \
  -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.46
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# chains: the top's M6 straps land on the chains' M5 straps
define_pdn_grid -name chains -macro -cells {spc_chain} -voltage_domains CORE -halo 0
add_pdn_connect -grid chains -layers {M5 M6}

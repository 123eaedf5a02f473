set input taps
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The routing blockages of the keep-out cut everything below M6 around it. M6 and M8 run the
# same way, so M6 reaches the M9 straps, which are the block's supply pins, by stacks where they cross.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stacks get a wider cut pitch, because the default arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.078

# M8 straps under the M9 straps. They sit in a grid of their own, because the generator takes two stacked layers
# that run the same way (M6 and M8) for a gap in the grid and stops. The M8 to M9 arrays also need a wider cut
# pitch than the default.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 0.4
add_pdn_stripe -grid upper -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# macros join from their M4 pins through M5
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $flow_dir/grid.odb

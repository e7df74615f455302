source flow/settings.tcl

read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 and straps on M9. M8 runs along the rails, so it serves only the
# macros, and every rail crossing of an M9 strap gets its own single-cut stack. The 5.44 um
# pitch puts a strap of each net over every macro and over the rows of every macro channel.
# A stack then carries about 8 uA (0.6 mV over its 81 ohm) and a rail drops 0.2 mV between
# stacks, well inside the 18.9 mV that each net may lose at SS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -pitch 5.44 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1

# macro grid
# M8 straps over each macro join the M9 straps and land on the macro's horizontal M4
# supply stripes. Both connections take a wider cut pitch than pdngen's default, whose
# V6 and V8 cuts break the spacing rules.
define_pdn_grid -macro -name macros -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M8 -width 1.6 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def

source flow/settings.tcl

read_libraries
read_db $build_dir/scan.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# port buffers
# Each switching port gets a buffer of its own beside its pin. scan_en and test_mode sit
# under case analysis, so buffer_ports passes them over and repair_design builds their trees.
buffer_ports -inputs -outputs

# placement
global_placement -timing_driven -density 0.65
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement

# timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_drv.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def

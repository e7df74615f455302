source flow/settings.tcl

read_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# layers
# Signals stay on M2 to M7 and the upper clock nets on M6 and M7. M8 and M9 belong to the
# grid alone.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# notch margin
# The router keeps a wire's edge only its spacing away from an obstruction, so the notch is
# blocked 0.1 um wider on the signal layers as well. No signal wire then runs along its edge.
set block [ord::get_db_block]
set notch_margin 0.1
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1"} continue
    foreach layer {M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] - [ord::microns_to_dbu $notch_margin]}] \
            [expr {[$box yMin] - [ord::microns_to_dbu $notch_margin]}] \
            [expr {[$box xMax] + [ord::microns_to_dbu $notch_margin]}] [$box yMax]
    }
}

# global route
# Overflow stops the run here, before the long detailed route.
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
# Extracted setup slack has come out up to 10 ps either side of the global-route estimate,
# so setup is repaired here with a margin that covers that spread.
set route_setup_margin 25
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# antennas
# The kit has no antenna rules, so the check is expected to find nothing, and the diode
# repair runs only if it does.
set antenna_violations [check_antennas -report_file $build_dir/antenna_global.rpt]
if {$antenna_violations > 0} {
    repair_antennas $antenna_diode
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
}

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# fill
filler_placement $filler_cells
global_connect
check_placement
check_antennas -report_file $build_dir/antenna_route.rpt

# The DEF goes out before extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def

# timing on extracted wires
set spef_file $build_dir/route.spef
source $extract_hook
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/route_hold.rpt

source flow/settings.tcl

read_libraries
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set spef_file $build_dir/eco_before.spef
source $extract_hook
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_drv_before.rpt
read_sdc $sdc_func

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
# The scan-enable and test-mode trees are constant under the mode's case analysis, so the
# timer passes no slew along them below their first buffer and repair leaves them as they
# are. Sign-off judges their slews, so the case analysis is lifted for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin $drv_slew_margin
read_sdc $sdc_func
# Timing is repaired only where it fails, since hold repair also spends buffers on
# ends that already meet.
if {[worst_slack -max] < 0} { repair_timing -setup -setup_margin 0 }
if {[worst_slack -min] < 0} { repair_timing -hold -hold_margin 0 }

# Cells that kept their master are locked, so legalizing moves only new and resized ones.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [llength $changed] cells new or resized"

# Every net on a changed cell loses its wires, so the router draws it again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
filler_placement $filler_cells
global_connect
check_placement

# The database goes out before extraction, which drops the router's patches.
write_db $build_dir/eco.odb

set spef_file $build_dir/eco.spef
source $extract_hook
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_drv.rpt

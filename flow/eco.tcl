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
set db [ord::get_db]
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

# threshold recovery
# Synthesis and repair spend SLVT wherever it helps, and its share of the cells has a
# budget of 28%. The SLVT data cells with the most setup slack go back to their LVT twins,
# which have the same pins, so their wires stay as routed. The target leaves room for the
# cells that repair adds.
set slvt_target_pct 27.3
set slvt_recovery_slack 100
proc setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set counted 0
set slvt_count 0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
    incr counted
    if {![string match *_ASAP7_75t_SL $name]} continue
    incr slvt_count
    if {[$inst isDoNotTouch]} continue
    set twin [$db findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} $name]]
    if {$twin eq "NULL"} continue
    set slack [setup_slack $inst]
    if {$slack < $slvt_recovery_slack || $slack > 1e8} continue
    lappend candidates [list $inst $twin $slack]
}
set excess [expr {$slvt_count - int(floor($slvt_target_pct / 100.0 * $counted))}]
set swapped 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    if {$swapped >= $excess} break
    lassign $candidate inst twin
    $inst swapMaster $twin
    incr swapped
}
puts [format "eco: %d SLVT cells back to LVT, SLVT %.2f%% of %d cells (%d candidates)" $swapped \
    [expr {100.0 * ($slvt_count - $swapped) / $counted}] $counted [llength $candidates]]

# repair
remove_fillers
global_route -start_incremental
# The scan-enable and test-mode trees are constant under the mode's case analysis, so the
# timer passes no slew along them below their first buffer and repair leaves them as they
# are. Sign-off judges their slews, so the case analysis is lifted for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin $drv_slew_margin
read_sdc $sdc_func
# Setup is repaired only where it fails. Hold is repaired with the route stage's margin,
# because the final stage's extraction has read up to 8 ps less hold slack on a port path
# than this stage's.
if {[worst_slack -max] < 0} { repair_timing -setup -setup_margin 0 }
if {[worst_slack -min] < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }

# Cells that kept their master, or only changed its threshold, are locked, so legalizing moves
# only new and resized ones.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [string map {_ASAP7_75t_SL _ASAP7_75t_L} [lindex [dict get $before $name] 0]] eq $master} {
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

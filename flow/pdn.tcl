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
# V6 and V8 cuts break the spacing rules. M4 and M8 run in parallel, so a full stack
# spans the whole stripe, and its M5 and M7 pads are then far wider than those vertical
# layers allow (480 and 640 nm). Four cuts a stripe keep the pads under 0.38 um.
define_pdn_grid -macro -name macros -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M8 -width 1.6 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# rail stacks at macro edges
# A core strap that straddles a macro's edge is joined to the macro's M8 strap by a via array
# over the strap's whole width, and the single-cut stacks of the rows beside the edge then
# break V8 spacing and M8 min step against it, and their M4 landings hem in the macro's pins.
# Those stacks are removed where the row keeps another stack of its net, which the channel
# width guarantees, since each channel is crossed in full by a strap of each net.
set block [ord::get_db_block]
set feed_reach 4.0
set margin [ord::microns_to_dbu 0.6]
set slack [ord::microns_to_dbu 0.06]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [string match via8_9_*_1_1_* [$via getName]]} { lappend stacks $box }
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box xMax]]
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
            }
        }
    }
    set removable {}
    set kept {}
    foreach stack $stacks {
        set hit 0
        set left [$stack xMin]
        set right [$stack xMax]
        foreach strap $straps {
            lassign $strap x0 x1
            if {$x0 <= [$stack xMin] && $x1 >= [$stack xMax]} { set left $x0; set right $x1; break }
        }
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {$right <= $x0 || $left >= $x1 || [$stack yMax] <= $y0 || [$stack yMin] >= $y1} continue
            set hit 1
            break
        }
        set y [expr {([$stack yMin] + [$stack yMax]) / 2}]
        set x [expr {([$stack xMin] + [$stack xMax]) / 2}]
        set segment ""
        if {[dict exists $rails $y]} {
            foreach range [dict get $rails $y] {
                lassign $range x0 x1
                if {$x >= $x0 && $x <= $x1} { set segment "$y,$x0"; break }
            }
        }
        if {$hit} { dict lappend removable $segment $stack } else { dict incr kept $segment }
    }
    set removed 0
    set spared 0
    set areas {}
    dict for {segment boxes} $removable {
        if {$segment eq "" || ![dict exists $kept $segment]} { incr spared [llength $boxes]; continue }
        foreach stack $boxes {
            lappend areas [list [expr {[$stack xMin] - $slack}] [expr {[$stack yMin] - $slack}] [expr {[$stack xMax] + $slack}] [expr {[$stack yMax] + $slack}]]
            incr removed
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M9}} continue
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via1_2_* [[$box getBlockVia] getName]]} continue
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
    puts "grid: $net_name, $removed of [llength $stacks] rail stacks removed on straps over macro edges, $spared kept as a row's only feed"

    # rail ends without a feed
    # Below a macro that reaches the core's edge the rail keeps no stack between the last
    # channel and its end, and cells there drew up to 32 mV over 20 um of M1 and M2. Where a
    # rail runs on more than twice feed_reach past its last stack, the rows on it get a
    # placement blockage from feed_reach past that stack to the rail's end.
    set feeds {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via8_9_*_1_1_* [[$box getBlockVia] getName]]} continue
            dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set reach [ord::microns_to_dbu $feed_reach]
    set fixed_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} { lappend fixed_cells $inst }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set blocked 0
    dict for {y ranges} $rails {
        foreach range $ranges {
            lassign $range x0 x1
            set inside {}
            if {[dict exists $feeds $y]} {
                foreach x [dict get $feeds $y] { if {$x >= $x0 && $x <= $x1} { lappend inside $x } }
            }
            if {![llength $inside]} continue
            set first [tcl::mathfunc::min {*}$inside]
            set last [tcl::mathfunc::max {*}$inside]
            foreach {from to} [list $x0 [expr {$first - $reach}] [expr {$last + $reach}] $x1] {
                if {$to - $from < $reach} continue
                # end caps and taps are fixed, so the blockage leaves them out
                set bottom [expr {$y - $row_height}]
                set top [expr {$y + $row_height}]
                set cuts {}
                foreach inst $fixed_cells {
                    set box [$inst getBBox]
                    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $from || [$box xMin] >= $to} continue
                    lappend cuts [list [$box xMin] [$box xMax]]
                }
                set start $from
                foreach cut [lsort -integer -index 0 $cuts] {
                    lassign $cut cut_left cut_right
                    if {$cut_left - $start >= $row_height} {
                        odb::dbBlockage_create $block $start $bottom $cut_left $top
                        incr blocked
                    }
                    set start [expr {max($start, $cut_right)}]
                }
                if {$to - $start >= $row_height} {
                    odb::dbBlockage_create $block $start $bottom $to $top
                    incr blocked
                }
            }
        }
    }
    puts "grid: $net_name, $blocked blockages on rail ends beyond $feed_reach um from their last stack"
}

# macro landing stacks
# The generator's V5 rule allows one cut a stack, and with one stack a stripe the register
# files lost 3.7% of the supply. Its V5 via in each landing is replaced by a row of six cuts.
# On the landing_cells macros more stacks of that kind are added along each landed stripe,
# landing_pitch apart and landing_margin or more inside the macro's ends. Every added M4 pad must lie within the
# generator's M4 pad along the whole stripe: the GDS draws the macros as outlines, and a
# lone 366 nm pad would break M4.W.3 there.
set tech [ord::get_db_tech]
set cut_centers {-150 -90 -30 30 90 150}
set landing_v4 [odb::dbVia_create $block macro_landing_v4]
odb::dbBox_create $landing_v4 [$tech findLayer M4] -183 -48 183 48
odb::dbBox_create $landing_v4 [$tech findLayer M5] -183 -27 183 27
set landing_v5 [odb::dbVia_create $block macro_landing_v5]
odb::dbBox_create $landing_v5 [$tech findLayer M5] -183 -27 183 27
odb::dbBox_create $landing_v5 [$tech findLayer M6] -198 -27 198 27
foreach x $cut_centers {
    odb::dbBox_create $landing_v4 [$tech findLayer V4] [expr {$x - 12}] -12 [expr {$x + 12}] 12
    odb::dbBox_create $landing_v5 [$tech findLayer V5] [expr {$x - 12}] -16 [expr {$x + 12}] 16
}

set pitch [ord::microns_to_dbu $landing_pitch]
set end_margin [ord::microns_to_dbu $landing_margin]
set pad_reach 198
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$inst getBBox] [[$inst getMaster] getName]] }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set upper_vias {}
    set single_cuts {}
    set stacks {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set name [[$box getBlockVia] getName]
            if {![string match via5_6_* $name] && ![string match via6_7_* $name] && ![string match via7_8_* $name]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach entry $macro_boxes {
                lassign $entry macro master
                if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
                    if {[string match via5_6_* $name]} {
                        lappend single_cuts $box
                    } else {
                        dict lappend upper_vias "$x,$y" [$box getBlockVia]
                    }
                    if {[string match via7_8_* $name] && $master in $landing_cells} { lappend stacks [list $x $y $macro] }
                    break
                }
            }
        }
    }
    foreach box $single_cuts {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $landing_v5 $x $y STRIPE
    }
    set added 0
    foreach stack $stacks {
        lassign $stack x y macro
        set vias [dict get $upper_vias "$x,$y"]
        if {[llength $vias] != 2} continue
        set low [expr {[$macro xMin] + $end_margin + $pad_reach}]
        set high [expr {[$macro xMax] - $end_margin - $pad_reach}]
        foreach direction {-1 1} {
            set step [expr {$direction * $pitch}]
            for {set position [expr {$x + $step}]} {$position >= $low && $position <= $high} {incr position $step} {
                foreach via [list $landing_v4 $landing_v5 {*}$vias] {
                    odb::dbSBox_create $swire $via $position $y STRIPE
                }
                incr added
            }
        }
    }
    puts "grid: $net_name, $added macro landing stacks added beside [llength $stacks], [llength $single_cuts] single V5 cuts replaced"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def

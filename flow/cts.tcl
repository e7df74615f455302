source flow/settings.tcl

read_libraries
read_db $build_dir/place.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::microns_to_dbu $value }
proc microns {value} { ord::dbu_to_microns $value }

proc add_buffer {name master_name x y input} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    # A net named like its driver makes the parasitics' node names (name:1) read as that
    # instance's pins, and the net then loses its parasitics in other timers.
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    if {$input ne ""} { [$inst findITerm A] connect $input }
    [$inst findITerm Y] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}
proc output_net {inst} { [$inst findITerm Y] getNet }

# floorplan landmarks
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set band_bottom 0.0
set band_top $core_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    set middle [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$middle < $core_top / 2} {
        set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
    } else {
        set band_top [expr {min($band_top, [microns [$box yMin]])}]
    }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set band_height [expr {$band_top - $band_bottom}]
set centre_x [expr {($core_left + $core_right) / 2}]
set core_width [expr {$core_right - $core_left}]
set clk_port [$block findBTerm clk]
set clk_pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set clk_x [microns [expr {([$clk_pin_box xMin] + [$clk_pin_box xMax]) / 2}]]
set clk_net [$clk_port getNet]
puts [format "clock: central band %.2f to %.2f um, clk enters at x %.2f um" $band_bottom $band_top $clk_x]

# macro clock pins
# The macros leave the register tree, so the builder neither balances them with the
# flops nor gathers them on a tree of their own. They get early branches below.
set macro_pins {}
foreach iterm [$clk_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
}
foreach iterm $macro_pins { $iterm disconnect }
puts "clock: [llength $macro_pins] macro clock pins held back"

# trunk
# The root buffer sits under the pin, east of the notch, and the trunk runs south between
# the north bank groups to the centre tap. No clock cell may stand in the notch.
set root [add_buffer clk_root $clock_trunk_cell $clk_x [expr {$core_top - 1.0}] $clk_net]
set centre_tap [add_buffer clk_centre $clock_trunk_cell $centre_x $band_middle [output_net $root]]

# h-tree in the central band
set level1 {}
foreach {side dx} {west -1 east 1} {
    set x [expr {$centre_x + $dx * $core_width / 4}]
    lappend level1 [add_buffer clk_h1_$side $clock_htree_cell $x $band_middle [output_net $centre_tap]]
}
set level2 {}
foreach parent $level1 side {west east} {
    set x [microns [lindex [$parent getLocation] 0]]
    foreach {half dy} {south -1 north 1} {
        set y [expr {$band_middle + $dy * $band_height / 4}]
        lappend level2 [add_buffer clk_h2_${side}_$half $clock_htree_cell $x $y [output_net $parent]]
    }
}
set taps {}
foreach parent $level2 {
    set x [microns [lindex [$parent getLocation] 0]]
    set y [microns [lindex [$parent getLocation] 1]]
    foreach {end dx} {a -1 b 1} {
        set tap_x [expr {$x + $dx * $core_width / 8}]
        set name [string map {clk_h2_ clk_h3_} [$parent getName]]_$end
        lappend taps [add_buffer $name $clock_htree_cell $tap_x $y [output_net $parent]]
    }
}
set upper [concat [list $root $centre_tap] $level1 $level2 $taps]

proc tap_location {tap} {
    lmap value [$tap getLocation] { microns $value }
}
proc nearest_tap {x y} {
    global taps
    set best ""
    set best_distance 1e9
    foreach tap $taps {
        lassign [tap_location $tap] tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} { set best $tap; set best_distance $distance }
    }
    return $best
}
proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock gates
# Every gate hangs on the tap nearest the middle of its registers, so all gates stand at
# one depth behind taps of equal delay. It is placed at that middle, so that the branch
# buffer ahead of it drives the long wire and the weak gate only its own tree.
proc halfway {tap x y} {
    lassign [tap_location $tap] tap_x tap_y
    list [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}]
}
set leaf_nets {}
set gates {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# gate clones
# A gate with more registers than clock_gate_split is cloned, and its registers are shared
# among the clones by location. The largest gated and ungated trees had taken about 150 ps
# below their root, against about 50 for a tracker row, and every other tree was padded up
# to them.
proc split_by_location {members count} {
    set limit [expr {int(ceil(1.1 * [llength $members] / $count))}]
    set sorted [lsort -real -index 1 $members]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 1 2]
    }
    for {set round 0} {$round < 12} {incr round} {
        set assigned [lrepeat $count {}]
        foreach member $members {
            lassign $member iterm x y
            set best -1
            set best_distance 1e9
            set k 0
            foreach middle $centres {
                lassign $middle middle_x middle_y
                set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$distance < $best_distance && [llength [lindex $assigned $k]] < $limit} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lset assigned $best [concat [lindex $assigned $best] [list $member]]
        }
        set centres [lmap group $assigned middle $centres {
            if {![llength $group]} { set middle } else {
                set sum_x 0.0
                set sum_y 0.0
                foreach member $group { set sum_x [expr {$sum_x + [lindex $member 1]}]; set sum_y [expr {$sum_y + [lindex $member 2]}] }
                list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            }
        }]
    }
    return $assigned
}
# A group whose registers spread wider than clock_gate_span (half-perimeter) is split again
# by location until each part fits. Unsplit, the 40 poison registers of one bank, below the
# size limit but spread over 226 um, took the slowest tree, 348.5 ps against 326.5 ps for
# the next, and every other tree was padded up to it.
proc spread {group} {
    set xs [lmap member $group { lindex $member 1 }]
    set ys [lmap member $group { lindex $member 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc split_by_spread {group} {
    global clock_gate_span
    if {[llength $group] < 2 || [spread $group] <= $clock_gate_span} { return [list $group] }
    set parts [expr {min([llength $group], int(ceil([spread $group] / $clock_gate_span)))}]
    set result {}
    foreach part [split_by_location $group $parts] {
        if {![llength $part]} continue
        if {[llength $part] == [llength $group]} { return [list $group] }
        lappend result {*}[split_by_spread $part]
    }
    return $result
}
set clones {}
set spread_splits 0
foreach gate $gates {
    set members {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lappend members [list $iterm {*}[pin_location $iterm]]
    }
    if {![llength $members]} continue
    set count [expr {int(ceil(double([llength $members]) / $clock_gate_split))}]
    set groups [expr {$count < 2 ? [list $members] : [split_by_location $members $count]}]
    set parts {}
    foreach group $groups {
        if {![llength $group]} continue
        set split [split_by_spread $group]
        if {[llength $split] > 1} { incr spread_splits }
        lappend parts {*}$split
    }
    if {[llength $parts] < 2} continue
    set index 0
    foreach group [lrange $parts 1 end] {
        if {![llength $group]} continue
        incr index
        set name [$gate getName]_clone$index
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set output [odb::dbNet_create $block ${name}_gclk]
        $output setSigType CLOCK
        [$clone findITerm GCLK] connect $output
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $output
        }
        lappend clones $clone
    }
}
set gates [concat $gates $clones]
puts "clock: [llength $clones] gate clones, $spread_splits groups split for their spread"

foreach gate $gates {
    set sum_x 0.0
    set sum_y 0.0
    set sinks [[[$gate findITerm GCLK] getNet] getITerms]
    foreach iterm $sinks {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {max(1, [llength $sinks] - 1)}]
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    set tap [nearest_tap $middle_x $middle_y]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [output_net $tap]
    $gate setLocation [um $middle_x] [um $middle_y]
    $gate setPlacementStatus PLACED
    lappend leaf_nets [[$gate findITerm GCLK] getNet]
}
puts "clock: [llength $gates] clock gates moved to the taps"

# ungated leaf clusters
# The flops left on clk are shared among the taps by distance and cut into clusters near
# the size of a gated group by a few rounds of k-means, each behind a matched buffer that
# is placed like a gate.
set groups {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm getInst] eq $root} continue
    lassign [pin_location $iterm] x y
    dict lappend groups [[nearest_tap $x $y] getName] [list $iterm $x $y]
}
set cluster_index 0
dict for {tap_name members} $groups {
    set tap [$block findInst $tap_name]
    set count [expr {max(1, round(double([llength $members]) / $clock_leaf_cluster))}]
    set centres {}
    set sorted [lsort -real -index 1 $members]
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 1 2]
    }
    for {set round 0} {$round < 12} {incr round} {
        set assigned [lrepeat $count {}]
        foreach member $members {
            lassign $member iterm x y
            set best 0
            set best_distance 1e9
            set k 0
            foreach middle $centres {
                lassign $middle middle_x middle_y
                set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$distance < $best_distance} { set best $k; set best_distance $distance }
                incr k
            }
            lset assigned $best [concat [lindex $assigned $best] [list $member]]
        }
        set centres [lmap cluster $assigned {
            if {![llength $cluster]} { list 0 0 } else {
                set sum_x 0.0
                set sum_y 0.0
                foreach member $cluster { set sum_x [expr {$sum_x + [lindex $member 1]}]; set sum_y [expr {$sum_y + [lindex $member 2]}] }
                list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
            }
        }]
    }
    foreach cluster $assigned middle $centres {
        if {![llength $cluster]} continue
        lassign [halfway $tap {*}$middle] x y
        set buffer [add_buffer clk_leaf_$cluster_index $clock_matched_cell $x $y [output_net $tap]]
        foreach member $cluster {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect [output_net $buffer]
        }
        lappend leaf_nets [output_net $buffer]
        lappend upper $buffer
        incr cluster_index
    }
}
puts "clock: $cluster_index ungated clusters behind matched buffers"
if {[llength [$clk_net getITerms]] != 1} { error "clk still drives [llength [$clk_net getITerms]] pins besides the root" }

# branches
# A tap drives every gate and matched buffer of its quarter, several hundred with gates
# for each tracker row, which made its net slow. Each tap's loads are cut into groups of
# at most clock_branch_fanout by the same k-means and hung behind a branch buffer, so every
# gate and matched buffer still stands one level further from the root.
set branch_index 0
foreach tap $taps {
    set loads {}
    foreach iterm [[output_net $tap] getITerms] {
        if {[$iterm getInst] eq $tap} continue
        lassign [pin_location $iterm] x y
        lappend loads [list $iterm $x $y]
    }
    set count [expr {max(1, int(ceil(double([llength $loads]) / $clock_branch_fanout)))}]
    set sorted [lsort -real -index 1 $loads]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 1 2]
    }
    for {set round 0} {$round < 12} {incr round} {
        set assigned [lrepeat $count {}]
        foreach load $loads {
            lassign $load iterm x y
            set best 0
            set best_distance 1e9
            set k 0
            foreach middle $centres {
                lassign $middle middle_x middle_y
                set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
                if {$distance < $best_distance && [llength [lindex $assigned $k]] < $clock_branch_fanout} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lset assigned $best [concat [lindex $assigned $best] [list $load]]
        }
        set centres [lmap group $assigned middle $centres {
            if {![llength $group]} { set middle } else {
                set sum_x 0.0
                set sum_y 0.0
                foreach load $group { set sum_x [expr {$sum_x + [lindex $load 1]}]; set sum_y [expr {$sum_y + [lindex $load 2]}] }
                list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            }
        }]
    }
    foreach group $assigned middle $centres {
        if {![llength $group]} continue
        lassign [halfway $tap {*}$middle] x y
        set branch [add_buffer clk_branch_$branch_index $clock_branch_cell $x $y [output_net $tap]]
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect [output_net $branch]
        }
        lappend upper $branch
        incr branch_index
    }
}
puts "clock: $branch_index branch buffers between the taps and the gates"

# macro branches
# The macros of each bank group and of each line buffer share a branch that leaves the
# trunk beside the centre tap, one buffer ahead of the H-tree, which is early enough for
# the offset. The branch gets a tree of its own and is delayed to its offset once the
# flops' trees stand.
set macro_roots {}
set macro_members {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    lassign [pin_location $iterm] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set band [expr {$y > $band_middle ? "north" : "south"}]
    } else {
        set band middle
    }
    set key ${side}_$band
    if {![dict exists $macro_roots $key]} {
        lassign [tap_location $centre_tap] parent_x parent_y
        set root_buffer [add_buffer clk_macro_$key $macro_clock_cell $parent_x [expr {$parent_y + 0.54 * [dict size $macro_roots] + 0.54}] [output_net $root]]
        dict set macro_roots $key $root_buffer
    }
    $iterm connect [output_net [dict get $macro_roots $key]]
    dict lappend macro_members $key $iterm
}
set macro_nets [lmap key [dict keys $macro_roots] { [output_net [dict get $macro_roots $key]] getName }]

# trunk rule
# The trunk and the H-tree keep to M6 and M7 at 160 nm, with that width's spacing. The
# layers' width tables allow 32 nm or 160 nm there, and the router draws any other width as
# a taper without the rule. The wide trunk takes about 28 ps off the insertion delay.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach inst [concat [list $root $centre_tap] $level1 $level2 $taps] {
    assign_ndr -ndr clock_trunk -net [[output_net $inst] getName]
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

global_connect
detailed_placement
foreach inst $upper { set_dont_touch [get_cells [$inst getName]] }
foreach gate $gates { set_dont_touch [get_cells [$gate getName]] }
foreach inst [concat [list $root $centre_tap] $level1 $level2 $taps] { set_dont_touch [get_nets [[output_net $inst] getName]] }

# leaf trees
# Only the nets behind the gates, matched buffers and macro branches get trees, and
# clk_csr its own.
set tree_nets [concat [lmap net $leaf_nets { $net getName }] $macro_nets clk_csr]
source $clock_tree_hook
estimate_parasitics -placement
report_clock_latency -clock clk -scenes slow

# leaf balance
# The builder balances each listed net alone, so the faster leaf trees get buffers ahead of
# their gate or right behind their matched buffer, until the mean late arrival
# of their registers at the slow corner comes within half a buffer of the slowest tree's.
proc late_arrival {pin} { get_property $pin arrival_max_rise }
set leaf_drivers [concat [lmap gate $gates { $gate findITerm GCLK }] [lmap net $leaf_nets {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_matched_cell} { set driver $iterm } }
    if {$driver eq ""} continue
    set driver
}]]
set leaf_sinks {}
foreach driver $leaf_drivers {
    set pins [get_fanout -endpoints_only -from [get_nets [[$driver getNet] getName]]]
    dict set leaf_sinks $driver [lsearch -all -inline -not -exact [lmap pin $pins { expr {[get_property $pin is_register_clock] ? $pin : ""} }] ""]
}
foreach driver $leaf_drivers { unset_dont_touch [get_cells [[$driver getInst] getName]] }
set padding 0
for {set round 0} {$round < 10} {incr round} {
    set means {}
    dict for {driver pins} $leaf_sinks {
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
        dict set means $driver [expr {$sum / max(1, [llength $pins])}]
    }
    if {$round == 0} {
        set slowest [tcl::mathfunc::max {*}[dict values $means]]
        foreach {driver mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 9] {
            puts [format "clock: leaf tree of %s, %d registers, %.1f ps" [[$driver getInst] getName] [llength [dict get $leaf_sinks $driver]] $mean]
        }
    }
    set added 0
    dict for {driver mean} $means {
        if {$slowest - $mean <= $clock_pad_threshold} continue
        set sum_x 0.0
        set sum_y 0.0
        set loads [lsearch -all -inline -not -exact [[$driver getNet] getITerms] $driver]
        foreach iterm $loads {
            lassign [pin_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
            # A gate is padded ahead of its clock pin, so that its enable is checked against
            # a clock as late as its registers' and not against the branch.
            set clock_pin [$driver_inst findITerm CLK]
            set input [$clock_pin getNet]
            $clock_pin disconnect
            set pad [add_buffer clk_pad_$padding $clock_pad_cell {*}[pin_location $clock_pin] $input]
            $clock_pin connect [output_net $pad]
        } else {
            insert_buffer -buffer_cell $clock_pad_cell -net [[$driver getNet] getName] -location $location \
                -buffer_name clk_pad_$padding -net_name clk_pad_$padding
        }
        incr padding
        incr added
    }
    puts [format "clock: balance round %d, slowest leaf tree %.1f ps, %d buffers added" $round $slowest $added]
    if {!$added} break
    estimate_parasitics -placement
}
foreach driver $leaf_drivers { set_dont_touch [get_cells [[$driver getInst] getName]] }
if {$padding} { set_dont_touch [get_cells clk_pad_*] }
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk -scenes slow

# macro offsets
# Each branch gets buffers ahead of its root, as the leaf trees did, until the mean early
# arrival of its macros at the fast corner comes within half a buffer of the mean of
# their flops less the offset.
proc macro_flops {inst} {
    set name [$inst getName]
    set outputs [get_pins -quiet [list $name/rd_out* $name/rdata_out*]]
    set inputs [get_pins -quiet [lmap pin {addr_in* wd_in* ce_in we_in waddr_in* raddr_in* wdata_in* wen_in ren_in} { string cat $name/ $pin }]]
    set capture {}
    foreach pin [get_fanout -endpoints_only -from $outputs] {
        set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {[llength $clock]} { lappend capture [get_full_name $clock] }
    }
    set launch {}
    foreach pin [get_fanin -startpoints_only -to $inputs] {
        if {[get_property $pin is_register_clock]} { lappend launch [get_full_name $pin] }
    }
    list [lsort -unique $capture] [lsort -unique $launch]
}
proc early_arrival {pin_name} { get_property [get_pins $pin_name] arrival_min_rise }
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [early_arrival $pin]}] }
    expr {[llength $pins] ? $sum / [llength $pins] : 0.0}
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set macro_flop_pins {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    if {![dict exists $macro_flop_pins [$inst getName]]} { dict set macro_flop_pins [$inst getName] [macro_flops $inst] }
}
set macro_pad 0
for {set round 0} {$round < 10} {incr round} {
    set added 0
    dict for {key root_buffer} $macro_roots {
        set members [dict get $macro_members $key]
        set target 0.0
        foreach iterm $members {
            lassign [dict get $macro_flop_pins [[$iterm getInst] getName]] capture launch
            set target [expr {$target + [mean_arrival [concat $capture $launch]] - $macro_clock_offset}]
        }
        set target [expr {$target / [llength $members]}]
        set arrival [mean_arrival [lmap iterm $members { pin_name $iterm }]]
        puts [format "clock: round %d, macros of %s at %.1f ps, aimed at %.1f ps" $round $key $arrival $target]
        if {$target - $arrival <= $clock_pad_threshold / 2} continue
        lassign [tap_location $root_buffer] x y
        set feed [[$root_buffer findITerm A] getNet]
        set held [$feed isDoNotTouch]
        $feed setDoNotTouch 0
        insert_buffer -buffer_cell $clock_pad_cell -load_pins [get_pins [$root_buffer getName]/A] -location [list $x [expr {$y - 0.27}]] \
            -buffer_name clk_macro_pad_$macro_pad -net_name clk_macro_pad_$macro_pad
        $feed setDoNotTouch $held
        incr macro_pad
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
if {$macro_pad} { set_dont_touch [get_cells clk_macro_pad_*] }
detailed_placement
estimate_parasitics -placement

# The tree is finished, so repair may size and buffer data paths only.
set clock_nets [list $clk_net [$block findNet clk_csr]]
set queue $clock_nets
while {[llength $queue]} {
    set queue [lassign $queue net]
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} continue
        set_dont_touch [get_cells [$inst getName]]
        set next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$next ne "NULL"} { lappend queue $next }
    }
}

# timing repair
# The constraints are read again with the tree in place, which propagates the clocks and
# moves the port budgets to the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# The gates moved to their registers after placement had built the scan-enable trees, so
# those trees are repaired again. Sign-off's maximum-RC extraction read slews at the far
# ends of such nets about a fifth above this stage's estimate.
repair_design -case_ports -slew_margin $drv_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_clock_latency -clock clk -scenes slow
report_clock_latency -clock clk -scenes fast
report_clock_skew -clock clk -scenes slow
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/cts_hold.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

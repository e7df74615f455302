# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF naming the placed DEF
set def_file $::env(CHECK_DEF)
set ::env(FLOW_BUILD) [file dirname $def_file]
if {![info exists ::env(SYNTH_NETLIST)]} { set ::env(SYNTH_NETLIST) "" }
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# flow settings
if {[lindex [split $signal_layers -] 1] ne "M7"} { fail "signal layers $signal_layers do not end at M7" }
if {$utilization != 0.62 || $aspect != 1.3} { fail "outline set for $utilization at $aspect" }
if {$notch_width < 30 || $notch_depth < 25} { fail "notch $notch_width x $notch_depth um is under 30 x 25 um" }
if {$macro_channel < 7 || $macro_channel > 9} { fail "macro channel $macro_channel um is not about 8 um" }
if {$tap_distance > 30} { fail "tap distance $tap_distance um is over 30 um" }

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {double([$core dy]) / [$core dx]}]
if {abs($ratio - 1.3) > 0.02} { fail [format "core is %.3f:1, not 1.3:1" $ratio] }
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set percent [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of a %.2f x %.2f um core" $percent [um [$core dx]] [um [$core dy]]]
if {$percent < 60.0 || $percent > 72.0} { fail [format "utilization %.1f%% is outside 60 to 72%%" $percent] }

# pll notch
set notch_left [expr {$die_width / 2 - 15.0}]
set notch_right [expr {$die_width / 2 + 15.0}]
set notch_bottom [expr {$die_height - 25.0}]
set inside 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[um [$box xMax]] > $notch_left && [um [$box xMin]] < $notch_right && [um [$box yMax]] > $notch_bottom} {
        if {$inside < 5} { fail "[$inst getName] lies in the notch" }
        incr inside
    }
}
if {$inside > 5} { fail "[expr {$inside - 5}] more cells lie in the notch" }
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $notch_left + 0.01 && [um [$box xMax]] >= $notch_right - 0.01 && [um [$box yMin]] <= $notch_bottom + 0.01 && [um [$box yMax]] >= $die_height - 0.01} {
        lappend covered [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} { fail "no $layer obstruction covers the notch" }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $notch_left + 0.01 && [um [$box xMax]] >= $notch_right - 0.01 && [um [$box yMin]] <= $notch_bottom + 0.01} { set blocked 1 }
}
if {!$blocked} { fail "no hard placement blockage covers the notch" }

# supply layers
# Straps stand on M8 and M9 only, and rails on M1 and M2. M3 to M7 carry only via stacks,
# with the fill that pdngen puts between their cuts.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "no $name net"; continue }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni {M1 M2 M8 M9}} { fail "$name has [dict get $layers $layer] wires on $layer" }
    }
    foreach layer {M1 M2 M9} {
        if {![dict exists $layers $layer]} { fail "$name has no $layer wires" }
    }
}

# directory macros
# Banks 0 to 3 stand in the north band, 0 and 1 west of the notch; each pair is MY to the
# west of R0 with a channel between the pin edges.
set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp $bank_pattern [$inst getName] -> bank] || ![regexp $way_pattern [$inst getName] -> way]} {
        fail "[$inst getName] names no bank and way"
        continue
    }
    dict set ways $bank $way $inst
}
if {[dict size $ways] != 8} { fail "directory macros form [dict size $ways] banks, not 8" }
dict for {bank by_way} $ways {
    if {[dict size $by_way] != 4} { fail "bank $bank has [dict size $by_way] ways"; continue }
    dict for {way inst} $by_way {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set want [expr {$way % 2 ? "R0" : "MY"}]
        if {$orient ne $want} { fail "bank $bank way $way is $orient, not $want" }
        set middle [expr {[um [$box yMin]] + [um [$box yMax]]}]
        set north [expr {$middle / 2 > $die_height / 2}]
        if {$north != ($bank < 4)} { fail "bank $bank way $way is in the wrong band" }
        set west [expr {[um [$box xMax]] <= $notch_left}]
        set east [expr {[um [$box xMin]] >= $notch_right}]
        if {!($bank % 4 < 2 ? $west : $east)} { fail "bank $bank way $way is on the wrong side" }
    }
    foreach pair {{0 1} {2 3}} {
        set left [[dict get $by_way [lindex $pair 0]] getBBox]
        set right [[dict get $by_way [lindex $pair 1]] getBBox]
        set channel [expr {[um [$right xMin]] - [um [$left xMax]]}]
        if {$channel < 7.0 || $channel > 9.0} { fail [format "bank %d ways %s face a %.2f um channel" $bank $pair $channel] }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set x [um [[$inst getBBox] xMin]]
    set name [$inst getName]
    if {[string match $line_buffer_west $name] && $x > $die_width / 2} { fail "$name is not on the west side" }
    if {[string match $line_buffer_east $name] && $x < $die_width / 2} { fail "$name is not on the east side" }
    if {![string match $line_buffer_west $name] && ![string match $line_buffer_east $name]} { fail "$name belongs to no line buffer" }
}

# pins
proc pin_of {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return {} }
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]
}
proc edge_of {x y} {
    global die_width die_height
    if {$x < 0.5} { return west }
    if {$x > $die_width - 0.5} { return east }
    if {$y < 0.5} { return south }
    if {$y > $die_height - 0.5} { return north }
    return inside
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    lassign [pin_of $name] x y layer
    if {$x eq ""} { fail "$name has no pin"; continue }
    switch -glob $name {
        a_* { set want west }
        b_* { set want east }
        clk { set want north }
        default { set want south }
    }
    if {[edge_of $x $y] ne $want} { fail "$name is on the [edge_of $x $y] edge, not $want" }
    if {[string match *_flit* $name] && $layer ni {M4 M6}} { fail "$name is on $layer" }
    if {[scan [string range $layer 1 end] %d] > 7} { fail "$name is on $layer, above M7" }
}
lassign [pin_of clk] clk_x
if {abs($clk_x - $die_width / 2) > 30.0} { fail "clk is not beside the notch" }
foreach port {a b} {
    set last -1
    for {set byte 0} {$byte < 33} {incr byte} {
        foreach direction {rx tx} {
            for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
                lassign [pin_of ${port}_${direction}_flit\[$bit\]] x y
                if {$y ne "" && $y <= $last} { fail "${port}_${direction}_flit\[$bit\] breaks the bit order" }
                if {$y ne ""} { set last $y }
            }
        }
    }
}

# scan chains
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
    return $found
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { return [$term getName] } }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL"} { set next [$input getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

# The search from a chain's source passes buffers and inverters that repair put in, and
# must meet exactly one SI pin or the chain's scan_out port.
proc next_in_chain {net port} {
    set queue [list $net]
    set found {}
    set reached 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getBTerms] { if {[$term getName] eq $port} { set reached 1 } }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    list $found $reached
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port scan_out\[$chain\]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set count 0
    set domain ""
    while 1 {
        lassign [next_in_chain $net $port] found reached
        if {[llength $found] > 1} { fail "chain $chain forks after $count flops" }
        if {![llength $found]} break
        set inst [lindex $found 0]
        if {[dict exists $chained [$inst getName]]} { fail "chain $chain loops at [$inst getName]"; break }
        incr count
        dict set chained [$inst getName] $chain
        set here [clock_port [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} { set domain $here }
        if {$here ne $domain} { fail "chain $chain leaves $domain at [$inst getName]" }
        set net [output_net $inst]
    }
    set want [expr {$chain == 15 ? "clk_csr" : "clk"}]
    if {$domain ne $want} { fail "chain $chain runs on '$domain', not $want" }
    if {!$reached} { fail "chain $chain does not reach $port" }
    if {$chain < 15} { lappend lengths $count }
    puts "chain $chain: $count flops on $domain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 0.01 * [tcl::mathfunc::max {*}$lengths] + 1} { fail "core chains differ by $spread flops" }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match *stage1* [$inst getName]]} { fail "[$inst getName] is no scan flop" }
    if {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} { fail "[$inst getName] is in no chain" }
    if {[string match SDF* $master] && [string match *stage1* [$inst getName]]} { fail "[$inst getName] is a first synchronizer stage in a chain" }
}
set scan_en_loads [llength [loads_of [[$block findBTerm scan_en] getNet]]]
if {$scan_en_loads > 64} { fail "scan_en drives $scan_en_loads pins without a buffer tree" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"

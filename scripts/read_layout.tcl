# layout tool -exit scripts/read_layout.tcl, with LAYOUT_DB and LAYOUT_FACTS
# Only the layout tool reads its own database.
set block_file $::env(LAYOUT_DB)
set facts_file $::env(LAYOUT_FACTS)

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

if {[catch {read_db $block_file} message]} {
    puts "FAIL: $block_file does not load: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "cbr_slice"} {
    puts "FAIL: $block_file holds no block cbr_slice"
    exit 1
}
proc microns {values} { lmap value $values { format %.4f [ord::dbu_to_microns $value] } }

set facts [open $facts_file w]
set die [$block getDieArea]
puts $facts "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"

# the notch obstructions below M8, and on the signal layers the routing margin around them
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend notch [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict exists $notch M1] || [llength [dict get $notch M1]] != 1} {
    fail "layer M1 has no single notch obstruction"
} else {
    set notch_box [lindex [dict get $notch M1] 0]
    set reach [ord::microns_to_dbu 0.1]
    lassign $notch_box left bottom right top
    set margin_box [list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] $top]
    puts $facts "notch [microns $notch_box]"
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set boxes [expr {[dict exists $notch $layer] ? [dict get $notch $layer] : {}}]
        if {[lsort $boxes] ne [lsort [list $notch_box $margin_box]]} {
            fail "layer $layer has obstructions {[lmap box $boxes { microns $box }]}, not the notch and its routing margin"
        }
    }
}
foreach layer {M8 M9} {
    if {[dict exists $notch $layer]} { fail "the notch is obstructed on $layer" }
}

# pins
set pin_count 0
foreach term [$block getBTerms] {
    set shapes 0
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $facts "pin [$term getName] [$term getIoType] [[$box getTechLayer] getName]\
                [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
            incr shapes
        }
    }
    if {!$shapes} { fail "port [$term getName] has no pin shape" }
    incr pin_count
}

# instances
set cells 0
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros } else { incr cells }
}
puts $facts "macros $macros"
puts $facts "cells $cells"
close $facts
if {$macros != 40} { fail "$macros macros, not 40" }

set wires 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr wires }
}
puts "layout: die [microns [list [$die xMax] [$die yMax]]] um, $pin_count ports, $macros macros, $cells cells, $wires routed nets"
if {$failures} {
    puts "read_layout: $failures failures"
    exit 1
}
puts "read_layout: facts written to $facts_file"

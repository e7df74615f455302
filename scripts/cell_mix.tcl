# openroad -exit scripts/cell_mix.tcl, with MEASURE_DEF
set def_file $::env(MEASURE_DEF)
set ::env(FLOW_BUILD) [file dirname $def_file]
if {![info exists ::env(SYNTH_NETLIST)]} { set ::env(SYNTH_NETLIST) "" }
source flow/settings.tcl

set hold_limit_pct 7.0
set slvt_limit_pct 28.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

# Fill and taps hold no logic and are left out of both counts. Hold buffers are the
# cells that timing repair adds for hold, which it names hold*.
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
set failures 0
if {!$cells} {
    puts "FAIL: no cells in $def_file"
    exit 1
}
set hold_pct [expr {100.0 * $hold_area / $area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "cells %d, area %.1f um2; hold buffers %d, %.1f um2, %.2f%% of the area (limit %.0f%%); SLVT %d cells, %.2f%% (limit %.0f%%)" \
    $cells $area $hold_cells $hold_area $hold_pct $hold_limit_pct $slvt $slvt_pct $slvt_limit_pct]
if {$hold_pct >= $hold_limit_pct} { puts "FAIL: hold buffers take [format %.2f $hold_pct]% of the cell area"; incr failures }
if {$slvt_pct > $slvt_limit_pct} { puts "FAIL: SLVT cells are [format %.2f $slvt_pct]% of the cells"; incr failures }
if {$failures} { exit 1 }
puts "cell_mix: passed"

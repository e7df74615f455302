# openroad -exit scripts/clock_report.tcl, with MEASURE_DEF, MEASURE_CORNER (slow or fast)
# and MEASURE_REPORT naming the table to write
set def_file $::env(MEASURE_DEF)
set corner $::env(MEASURE_CORNER)
set ::env(FLOW_BUILD) [file dirname $def_file]
if {![info exists ::env(SYNTH_NETLIST)]} { set ::env(SYNTH_NETLIST) "" }
source flow/settings.tcl

set tag [dict get {slow SS fast FF} $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*]] { read_liberty $file }
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz]
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
# A routed layout is timed with the SPEF that the flow extracted beside its DEF, a
# placed one with estimates.
set block [ord::get_db_block]
set spef_file [file rootname $def_file].spef
if {[file exists $spef_file]} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc spread {pins} {
    set values [lmap pin $pins { get_property $pin arrival_min_rise }]
    if {![llength $values]} { return {- - -} }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Launch flops feed the macro's address, data and enables, and capture flops take its
# read data. The cones are traced in the database, through any logic up to a flop, since
# the timer's own fanout search crashes on this netlist. Arrivals are early ones at this
# corner, derates included, in ps.
proc cone_flops {nets forward} {
    set seen {}
    set flops {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL"} { dict set flops "[$inst getName]/CLK" 1 }
                continue
            }
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    return [dict keys $flops]
}
set report [open $::env(MEASURE_REPORT) w]
puts $report "corner $corner, early clock arrivals in ps; offset is the mean of launch and capture flops less the macro pin"
puts $report [format "%-48s %-6s %7s  %7s %7s %7s  %7s %7s %7s  %7s" macro pin arrival \
    launch_min mean max capture_min mean max offset]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [regexp {clk$} $pin]} continue
        if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] } elseif {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    set capture [lmap pin [cone_flops $outputs 1] { get_pins $pin }]
    set launch [lmap pin [cone_flops $inputs 0] { get_pins $pin }]
    if {![llength $capture]} { fail "$name has no capture flops" }
    if {![llength $launch]} { fail "$name has no launch flops" }
    set launch_times [spread $launch]
    set capture_times [spread $capture]
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {clk$} [[$iterm getMTerm] getName]]} { lappend clock_pins [get_pins "$name/[[$iterm getMTerm] getName]"] }
    }
    if {![llength $clock_pins]} { fail "$name has no clock pin" }
    foreach clock_pin $clock_pins {
        set arrival [get_property $clock_pin arrival_min_rise]
        if {$arrival eq "" || [llength [get_property $clock_pin clocks]] != 1} { fail "[get_full_name $clock_pin] has no clock"; continue }
        set offset "-"
        if {[llength $launch] && [llength $capture]} {
            set offset [format %.1f [expr {([lindex $launch_times 1] + [lindex $capture_times 1]) / 2 - $arrival}]]
        }
        puts $report [format "%-48s %-6s %7.1f  %7s %7s %7s  %7s %7s %7s  %7s" $name [get_property $clock_pin lib_pin_name] $arrival \
            {*}[lmap value [concat $launch_times $capture_times] { expr {$value eq "-" ? "-" : [format %.1f $value]} }] $offset]
    }
}
close $report

if {$failures} {
    puts "clock_report: $failures failures"
    exit 1
}
puts "clock_report: written to $::env(MEASURE_REPORT)"

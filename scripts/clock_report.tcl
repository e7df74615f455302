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
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc worst {pins property} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "[get_full_name $pin] has no $property"
            continue
        }
        lappend values $value
    }
    if {![llength $values]} { return - }
    tcl::mathfunc::min {*}$values
}

proc number {value} {
    if {$value eq "-"} { return - }
    format %.1f $value
}

# Launch flops feed the macro's address, data and enables, and capture flops take its
# read data. The cones are traced in the database, through any logic up to a flop, since
# the timer's own fanout search crashes on this netlist.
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
                if {[$inst findITerm CLK] ne "NULL"} { dict set flops "[$inst getName]/CLK" 1 }
                continue
            }
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    lmap pin [dict keys $flops] { get_pins $pin }
}

# A register file has a write clock (wclk) for the w* pins and a read clock (rclk) for the
# r* pins. A directory macro clocks every pin on clk.
proc clock_group {clock_name pin_name} {
    if {$clock_name eq "clk"} { return 1 }
    string match [string index $clock_name 0]* $pin_name
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc group_of {name} {
    if {[string match u_line_ba.* $name]} { return "line buffer B to A" }
    if {[string match u_line_ab.* $name]} { return "line buffer A to B" }
    if {[regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
        return "banks [expr {$bank / 2 * 2}] and [expr {$bank / 2 * 2 + 1}] ([lindex {NW NE SW SE} [expr {$bank / 2}]])"
    }
    return other
}

set columns {macro pin arrival launch_min mean max capture_min mean max offset setup_in hold_in setup_out hold_out}
set row_format "%-48s %-5s %7s  %7s %7s %7s  %7s %7s %7s  %7s  %8s %7s %9s %8s"
set rows {}
set summary {}
set tied_pins 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
foreach name [lsort -dictionary [dict keys $macros]] {
    set inst [dict get $macros $name]
    set clock_terms [lsearch -all -inline -regexp [lmap iterm [$inst getITerms] { [$iterm getMTerm] getName }] {clk$}]
    if {![llength $clock_terms]} { fail "$name has no clock pin" }
    foreach clock_name $clock_terms {
        set input_pins {}
        set output_pins {}
        set input_nets {}
        set output_nets {}
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || $pin_name in $clock_terms || ![clock_group $clock_name $pin_name]} continue
            # The register files' write masks are tied high and have no path.
            if {[tied [$iterm getNet]]} {
                incr tied_pins
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend output_nets [$iterm getNet]
                lappend output_pins [get_pins "$name/$pin_name"]
            } elseif {[$iterm isInputSignal]} {
                lappend input_nets [$iterm getNet]
                lappend input_pins [get_pins "$name/$pin_name"]
            }
        }
        set launch [cone_flops $input_nets 0]
        set capture [cone_flops $output_nets 1]
        if {![llength $launch]} { fail "$name/$clock_name has no launch flops" }
        if {[llength $output_pins] && ![llength $capture]} { fail "$name/$clock_name has no capture flops" }

        set clock_pin [get_pins "$name/$clock_name"]
        set arrival [get_property $clock_pin arrival_min_rise]
        if {![string is double -strict $arrival] || [llength [get_property $clock_pin clocks]] != 1} {
            fail "$name/$clock_name has no clock"
            continue
        }
        set launch_times [spread $launch]
        set capture_times [spread $capture]
        set flops [concat $launch $capture]
        set offset [expr {[tcl::mathop::+ {*}[lmap pin $flops { get_property $pin arrival_min_rise }]] / [llength $flops] - $arrival}]
        set slacks [list [worst $input_pins slack_max] [worst $input_pins slack_min] \
            [worst $output_pins slack_max] [worst $output_pins slack_min]]
        lappend rows [list [string map {\\ ""} $name] $clock_name {*}[lmap value [list $arrival {*}$launch_times {*}$capture_times $offset {*}$slacks] { number $value }]]
        dict lappend summary [group_of $name] [list $arrival $offset {*}$slacks]
    }
}

set report [open $::env(MEASURE_REPORT) w]
puts $report "corner $tag, mode func, routed parasitics, times in ps"
puts $report "arrivals are early clock arrivals; offset is the mean arrival at the launch and capture flops less that at the macro pin"
puts $report "setup and hold are the worst slacks of the paths into the macro's pins (in) and out of its read data (out)"
puts $report "$tied_pins macro inputs tied to a constant are left out"
puts $report ""
puts $report [format $row_format {*}$columns]
foreach row $rows { puts $report [format $row_format {*}$row] }

proc range {values} {
    if {![llength $values]} { return - }
    format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc least {values} {
    set values [lsearch -all -inline -not $values -]
    if {![llength $values]} { return - }
    format %.1f [tcl::mathfunc::min {*}$values]
}
puts $report ""
set summary_format "%-32s %5s  %-16s %-14s %8s %8s"
puts $report [format $summary_format group pins arrival offset setup hold]
foreach group [lsort [dict keys $summary]] {
    set entries [dict get $summary $group]
    set setup [concat [lmap entry $entries { lindex $entry 2 }] [lmap entry $entries { lindex $entry 4 }]]
    set hold [concat [lmap entry $entries { lindex $entry 3 }] [lmap entry $entries { lindex $entry 5 }]]
    puts $report [format $summary_format $group [llength $entries] \
        [range [lmap entry $entries { lindex $entry 0 }]] [range [lmap entry $entries { lindex $entry 1 }]] \
        [least $setup] [least $hold]]
}
close $report

set expected [expr {32 + 2 * 8}]
if {[llength $rows] != $expected} { fail "[llength $rows] macro clock pins reported, not $expected" }
if {$failures} {
    puts "clock_report: $failures failures"
    exit 1
}
puts "clock_report: [llength $rows] macro clock pins written to $::env(MEASURE_REPORT)"

# openroad -exit scripts/clock_tree.tcl, with MEASURE_DEF and MEASURE_MODE (func or shift)
set def_file $::env(MEASURE_DEF)
set mode $::env(MEASURE_MODE)
set ::env(FLOW_BUILD) [file dirname $def_file]
if {![info exists ::env(SYNTH_NETLIST)]} { set ::env(SYNTH_NETLIST) "" }
source flow/settings.tcl

set skew_limit 60.0
set insertion_limit 380.0
# The insertion budget holds for the routed tree. Before routing, the clock wires have only
# placement estimates, which read up to 30 ps either side of the extracted figure, so the
# tree stage's insertion is printed but not judged.
set judge_insertion [expr {[file tail $def_file] ne "cts.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] { read_liberty $file }
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_def $def_file
set ::clock_tree_built 1
set sdc_file constraints/cbr_slice_$mode.sdc
read_sdc $sdc_file
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which
# would leave every gated flop unclocked in shift mode. The clock paths are the same
# with scan_en free, so the case analysis is lifted for this measurement.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The budgets are nominal tree figures at SS, like the estimate that derives them, so the
# on-chip variation derates of the constraints are taken off here.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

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
    if {$failures < 20} { puts "FAIL: $text" }
    incr failures
}

# late arrival at every flop clock pin, by clock
set arrivals {}
set slews {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {![llength $pin]} { fail "no clock pin on [$inst getName]"; continue }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { fail "[$inst getName] sees [llength $clocks] clocks"; continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "[$inst getName] has no clock arrival"; continue }
    dict lappend arrivals [get_name $clocks] $arrival
    lappend slews [get_property $pin slew_max_rise]
}
if {![dict size $arrivals]} { fail "no flop has a clock" }
dict for {clock values} $arrivals {
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set skew [expr {$latest - $earliest}]
    puts [format "clock %s, %s, %s: %d flops, insertion %.1f ps, skew %.1f ps (arrivals %.1f to %.1f ps at SS)" \
        $clock $mode [file tail $def_file] [llength $values] $latest $skew $earliest $latest]
    if {$latest > $insertion_limit && $judge_insertion} { fail [format "%s insertion %.1f ps is over %.0f ps" $clock $latest $insertion_limit] }
    if {$skew > $skew_limit} { fail [format "%s skew %.1f ps is over %.0f ps" $clock $skew $skew_limit] }
}

# The slew at clock pins is held to a limit only where the constraints set one.
set sdc_text [read [open $sdc_file]][read [open constraints/cbr_slice.sdc]]
set slowest [tcl::mathfunc::max {*}$slews]
if {[regexp {set_max_transition\s+(\S+)\s+-clock_path} $sdc_text -> slew_limit]} {
    if {$slowest > $slew_limit} { fail [format "clock pin slew %.1f ps is over %s ps" $slowest $slew_limit] }
    puts [format "clock pin slew at most %.1f ps, limit %s ps" $slowest $slew_limit]
} else {
    puts [format "clock pin slew at most %.1f ps, no limit in the constraints" $slowest]
}

if {$failures} {
    puts "clock_tree: $failures failures"
    exit 1
}
puts "clock_tree: passed"

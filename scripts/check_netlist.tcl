# openroad -exit scripts/check_netlist.tcl, with VIEW_NETLIST, VIEW_SDC, SDC_READBACK and
# LAYOUT_FACTS, and VIEW_SPEF where the parasitics are to be read too
# The session must not source the helper of the project's constraints, which the
# integrator does not have.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

set failures 0
proc fail {text} {
    global failures
    if {$failures < 20} { puts "FAIL: $text" }
    incr failures
}

set ports {}
set macros 0
set facts [open $::env(LAYOUT_FACTS)]
foreach line [split [read $facts] \n] {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        pin { dict set ports [lindex $words 1] [lindex $words 2] }
        macros { set macros [lindex $words 1] }
    }
}
close $facts
if {![dict size $ports] || !$macros} {
    puts "FAIL: $::env(LAYOUT_FACTS) lacks the pins or the macros"
    exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$lef.lef
}
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] { read_liberty $file }
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(VIEW_NETLIST)
link_design cbr_slice

# ports and macros
set found {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [string toupper [get_property $port direction]]
    dict set found $name 1
    if {![dict exists $ports $name]} { fail "netlist port $name is no port of the layout"; continue }
    if {$direction ne [dict get $ports $name]} { fail "netlist port $name is $direction, the layout's [dict get $ports $name]" }
}
dict for {name direction} $ports {
    if {$direction ne "INOUT" && ![dict exists $found $name]} { fail "layout port $name is missing from the netlist" }
}
set netlist_macros [llength [get_cells -hierarchical -filter "ref_name =~ fake*"]]
if {$netlist_macros != $macros} { fail "netlist has $netlist_macros macros, the layout $macros" }
puts "netlist: [dict size $found] ports, $netlist_macros macros, [llength [get_cells *]] instances"

# parasitics
# Unused outputs (the CON pins of full adders whose carry is not used) drive nets without a
# load, which have no wire and no parasitics, so only drivers with a load count.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        fail "the parasitic annotation report has no count of unannotated drivers"
    }
    set unannotated 0
    set listing 0
    foreach line [split $annotation \n] {
        if {[string match "Found * unannotated drivers*" $line]} { set listing 1; continue }
        if {!$listing || [string match Found* $line] || [string trim $line] eq ""} { set listing 0; continue }
        set pin [get_pins -quiet [string trim $line]]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $pin] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            fail "driver [string trim $line] has no parasitics"
            incr unannotated
        }
    }
    puts "parasitics: $listed drivers unannotated, $unannotated of them with a load"
}

# constraints
read_sdc $::env(VIEW_SDC)
write_sdc $::env(SDC_READBACK)
puts "constraints: [llength [all_clocks]] clocks read from $::env(VIEW_SDC)"

if {$failures} {
    puts "check_netlist: $failures failures"
    exit 1
}
puts "check_netlist: netlist agrees with the layout"

# gatesyn tools/eco_synth.tcl OUT_NETLIST TOP SDC SOURCES..
set out_netlist [lindex $argv 0]
set top [lindex $argv 1]
set sdc_file [lindex $argv 2]
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count 4

# the libraries and barred cells of the design's own synthesis
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120 SEQ_*_220123} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group].lib*]
    }
}
read_liberty $libraries

# ECO flops stay plain: they join no scan chain
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_SL
    SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
link_design $top
read_sdc $sdc_file
synthesize -effort medium
write_netlist $out_netlist
report_cell_usage

# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# slow corner libraries
# LVT comes first, so flip-flops, clock gates and ties are LVT and the time unit is ps.
# SLVT is there for speed, RVT only for the board driver that the constraints name.
set libraries {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120 SEQ_*_220123} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group].lib*]
    }
}
lappend libraries {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

# barred cells
# DFFHQx4 and the asynchronous or negative-edge flops have no scan twin. Flops stay LVT
# like the clock tree, and scan flops and clock gates go in by hand only.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_SL
    SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
# Every register of the source stays under its own name and polarity, so the scan
# chains and the equivalence and RTL checks see the same set.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top cbr_slice $sources
link_design cbr_slice

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/cbr_slice.v
write_register_record $out_dir/registers.txt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_results

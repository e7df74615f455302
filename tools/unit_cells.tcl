# gatesyn tools/unit_cells.tcl OUT_DIR SDC TRACKER_ENTRIES SOURCES..
# The settings of synth.tcl, with every unit kept as a module of its own, to count cells by unit.
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set entries [lindex $argv 2]
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count 8

set libraries {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120 SEQ_*_220123} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group].lib*]
    }
}
lappend libraries {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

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

# units
set_keep_hierarchy -ports {cbr_link_rx cbr_link_tx cbr_tracker cbr_dir cbr_dir_bank cbr_wbbuf cbr_fanout
    cbr_line_buf cbr_csr cbr_drain_order}

read_rtl -top cbr_slice -parameter TRACKER_ENTRIES=$entries $sources
link_design cbr_slice

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium

write_netlist $out_dir/cbr_slice.v
report_cell_usage > $out_dir/units.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/wns.rpt

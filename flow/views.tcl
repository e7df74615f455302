# hand-off views of the routed block: a Liberty timing model for one corner, and the
# abstract LEF with the slow corner
# Each corner is written in a session of its own, since with both corners loaded a model
# may take the slow corner's clock-to-output for the fast one and hide hold misses at the
# top. The board driver of the constraints is taken off the inputs, as it would otherwise
# enter every input arc; the integrating design gives its own drivers.
source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach vt {L SL} {
    set files [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2201*.lib* $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_211120.lib.gz]
    foreach file [lsort $files] { read_liberty $file }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz]
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $build_dir/final.odb
set ::clock_tree_built 1
# The constraints are read with their board driver left out: set_driving_cell is a no-op
# while they are read, since a driving cell cannot be taken off a port afterwards.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
read_spef $build_dir/final.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name cbr_slice_$corner -cell_name cbr_slice $view_dir/cbr_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/cbr_slice.lef
}

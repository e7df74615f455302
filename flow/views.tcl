# hand-off views of the routed block, one corner or one mode a session
# With both corners loaded a model may take the slow corner's clock-to-output for the fast
# one and hide hold misses at the top, so each corner's Liberty is written alone.
source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir/check

foreach vt {L SL} {
    set files [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2201*.lib* $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_211120.lib.gz]
    foreach file [lsort $files] { read_liberty $file }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz]
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# resolved constraints of one mode
# The mode's file sources a helper that the integrator does not have, so the timer writes
# what it resolved, with the reference pins of the port delays named. The second copy is
# the reference that the read-back compares against. OpenROAD writes them from the netlist,
# because in the layout tool's session the helper chose a reference register 2.2 ps from
# the mean clock arrival at SS, where sign-off's timer chose one within 0.2 ps.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $build_dir/final.v
    link_design cbr_slice
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    read_sdc constraints/cbr_slice_$mode.sdc
    write_sdc $view_dir/cbr_slice_$mode.sdc
    write_sdc $view_dir/check/${mode}_written.sdc
    exit
}

read_db $build_dir/final.odb
set ::clock_tree_built 1

# timing model
# The board driver names a cell of the slow library and would enter every input arc, so
# set_driving_cell does nothing while the constraints are read. A driving cell can't be
# taken off a port afterwards. The integrating design gives its own drivers.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
read_spef $build_dir/final.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name cbr_slice_$corner -cell_name cbr_slice $view_dir/cbr_slice_$corner.lib

# The writer gives the model the area of its instances. The die area is put in its place,
# so that the chip counts the block at its footprint, as the abstract does.
set die [[ord::get_db_block] getDieArea]
set die_area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
set file [open $view_dir/cbr_slice_$corner.lib]
set model [read $file]
close $file
if {[regsub -line {^(\s*area\s*:\s*)[0-9.]+\s*;} $model "\\1$die_area;" model] != 1} {
    error "the model of $corner holds no single area"
}
set file [open $view_dir/cbr_slice_$corner.lib w]
puts -nonewline $file $model
close $file
if {$corner ne "slow"} { exit }

# abstract
# The writer blocks every used layer over the whole die, notch included. The notch box is
# written beside it so that the obstructions below M8 can be cut back to leave it open.
write_abstract_lef -bloat_occupied_layers $view_dir/check/cbr_slice_whole.lef
set block [ord::get_db_block]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1"} continue
    lappend notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
if {[llength $notch] != 1} { error "found [llength $notch] notch obstructions on M1, not 1" }
set file [open $view_dir/check/notch.txt w]
puts $file [join [lindex $notch 0]]
close $file

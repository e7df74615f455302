# kit
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_128x64.lef]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# folders and inputs
set build_dir $::env(FLOW_BUILD)
set netlist $::env(SYNTH_NETLIST)
set sdc_func constraints/cbr_slice_func.sdc
file mkdir $build_dir

# timing corners
# Slow is the setup corner and fast the hold corner. The macros have one view, used in both.
proc read_libraries {} {
    global lib_dir
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {L SL} {
            set files [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_2201*.lib* $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_211120.lib.gz]
            foreach file [lsort $files] { read_liberty -corner $corner $file }
        }
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz]
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
        read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    }
}

# cells the layout may add
# RVT is read only for the board driver of the constraints. Flops and clock cells stay LVT.
set dont_use_cells {
    *_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# routing
set signal_layers M2-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# outline
set utilization 0.62
set aspect 1.3
set core_margin 2.16

# macro bands
# Directory macros are found by master and named by the bank and way in their path, line
# buffer macros by the path of their buffer.
set bank_pattern {g_bank\\?\[([0-9]+)\\?\]}
set way_pattern {g_way\\?\[([0-9]+)\\?\]}
set line_buffer_west *u_line_ba.*
set line_buffer_east *u_line_ab.*
set macro_channel 8.4
set macro_halo 0.54
set notch_width 30.0
set notch_depth 25.0

# power grid
# Extra supply stacks along each landed stripe of the register files, which draw the most
# current for the fewest landings. The margin keeps them clear of the signal pins on the
# macro's edge.
set landing_cells {fakeregfile_128x64}
set landing_pitch 2.0
set landing_margin 1.0

# placement
set tap_distance 25

# tool steps
# Steps that need options of the layout tool's own stand in these files.
set clock_tree_hook tools/clock_tree.tcl
set extract_hook tools/extract.tcl

# clock tree
# The trunk, the H-tree and the leaf trees are SLVT to keep the insertion delay within its
# budget. With LVT leaf trees the largest gated groups took up to 165 ps below their gate,
# and the tree came out 10 ps over the budget.
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_htree_cell BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_trunk_layers M6-M7
set clock_leaf_cluster 100
set clock_gate_split 60
set clock_gate_span 120
set clock_branch_cell BUFx6f_ASAP7_75t_SL
set clock_branch_fanout 10
set clock_max_skew 40
set clock_pad_cell BUFx2_ASAP7_75t_L
set clock_pad_threshold 12
# BUFx2 follows ICGx1 within 2 ps at both corners into the light load of a subtree root.
set clock_matched_cell BUFx2_ASAP7_75t_L
set macro_clock_cell BUFx12f_ASAP7_75t_L
# The first tree tapped the macros about 32 ps early at FF, and the closest macro input then
# met hold by 25 ps without a buffer, so about 7 ps would do. The offset keeps 10 ps of hold
# margin and 8 ps for the spread of the taps, and gives the rest back to the paths into the macros.
set macro_clock_offset 25
set hold_margin 10
set drv_slew_margin 20
set setup_margin 0

# routing
set route_adjustment 0.25
# ASAP7 has neither a diode cell nor antenna rules, so the route stage's repair stays idle.
set antenna_diode ""
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

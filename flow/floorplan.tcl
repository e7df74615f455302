source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $netlist
link_design cbr_slice
read_sdc $sdc_func

set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# outline from the synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
# 2.16 um is 8 rows and 45 M4 tracks, so macros on this grid have their pins on tracks.
set grid 2.16
set core_width [expr {ceil(sqrt($cell_area / $utilization / $aspect) / $grid) * $grid}]
set core_height [expr {ceil($core_width * $aspect / $grid) * $grid}]
puts [format "outline: the area gives a core of %.2f x %.2f um" $core_width $core_height]

# The outline was frozen with the RTL of 084436e, and later releases keep it.
set core_width 222.48
set core_height 289.44
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells and macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# directory macros
# Each bank is one pair column of four ways, MY on the left and R0 on the right, so both
# pin edges face the channel between them. Ways 0 and 1 stand on the side of the central band.
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set pair_width [expr {ceil((2 * $ram_width + $macro_channel) / 0.054) * 0.054}]
set ram_step [expr {ceil($ram_height / $grid) * $grid}]
set north_outer [expr {floor(($core_top - $ram_height) / $grid) * $grid}]
set north_inner [expr {$north_outer - $ram_step}]
set south_outer $core_bottom
set south_inner [expr {$south_outer + $ram_step}]

# The two banks of a group stand a grid step apart. Abutted, their M8 straps and supply
# stacks met at the shared edge, and pdngen dropped one macro's stacks.
set bank_gap $grid
set needed [expr {4 * $pair_width + 2 * $bank_gap + $notch_width + 4.0}]
if {$core_width < $needed} {
    error "core width $core_width um holds no north band of [format %.1f $needed] um"
}

set bank_left {}
foreach bank {0 4} { dict set bank_left $bank $core_left }
foreach bank {1 5} { dict set bank_left $bank [expr {$core_left + $pair_width + $bank_gap}] }
foreach bank {2 6} { dict set bank_left $bank [expr {$core_right - 2 * $pair_width - $bank_gap}] }
foreach bank {3 7} { dict set bank_left $bank [expr {$core_right - $pair_width}] }

proc index_of {name pattern} {
    if {[regexp $pattern $name -> index]} { return $index }
    return -1
}

set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    set bank [index_of $name $bank_pattern]
    set way [index_of $name $way_pattern]
    if {$bank < 0 || $bank > 7 || $way < 0 || $way > 3 || [dict exists $placed $bank,$way]} {
        error "directory macro $name names no new bank and way"
    }
    dict set placed $bank,$way $name
    set north [expr {$bank < 4}]
    if {$way < 2} {
        set y [expr {$north ? $north_inner : $south_inner}]
    } else {
        set y [expr {$north ? $north_outer : $south_outer}]
    }
    set x [dict get $bank_left $bank]
    if {$way % 2} {
        place_macro -macro_name $name -location [list [snap_down [expr {$x + $pair_width - $ram_width}] 0.054] $y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation MY
    }
}
if {[dict size $placed] != 32} { error "found [dict size $placed] directory macros, not 32" }

# the gaps between banks hold no cells, since rows there would be too short for taps
foreach left [list [expr {$core_left + $pair_width}] [expr {$core_right - 2 * $pair_width - $bank_gap}]] {
    foreach band [list [list $south_outer [expr {$south_inner + $ram_height}]] [list $north_inner [expr {$north_outer + $ram_height}]]] {
        odb::dbBlockage_create $block [um $left] [um [lindex $band 0]] [um [expr {$left + $bank_gap}]] [um [lindex $band 1]]
    }
}

# line buffers
# The B-to-A buffer feeds port A's transmit register on the west side, the A-to-B buffer
# port B's on the east side. Each is two mirrored pairs around a channel, like the banks.
set rf_master [[ord::get_db] findMaster fakeregfile_128x64]
set rf_width [ord::dbu_to_microns [$rf_master getWidth]]
set rf_height [ord::dbu_to_microns [$rf_master getHeight]]
set rf_step [expr {ceil($rf_height / $grid) * $grid}]
set rf_pair_width [expr {ceil((2 * $rf_width + $macro_channel) / 0.054) * 0.054}]
set band_bottom [expr {$south_inner + $ram_height}]
set band_top $north_inner
set rf_bottom [expr {floor((($band_bottom + $band_top) / 2 - $rf_step) / $grid) * $grid}]
set buffer_inset 25.0
set buffer_left [dict create \
    west [expr {$core_left + $buffer_inset}] \
    east [expr {$core_right - $buffer_inset - $rf_pair_width}]]

# The register files' pins stand 0.144 um apart on the pin edge, with the supply stripes 48 nm
# inside it. An R0 file is moved left by sites until an M5 track runs along its pin edge, since
# a track at the pins' inner end put the access vias against the stripes' line ends.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [ord::dbu_to_microns [lindex $m5_tracks 0]]
set m5_pitch [ord::dbu_to_microns [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
proc on_m5_track {x} {
    global m5_origin m5_pitch
    set x [snap_down $x 0.054]
    for {set step 0} {$step < 8} {incr step} {
        set offset [expr {fmod($x - $m5_origin, $m5_pitch)}]
        if {$offset < 0.001 || $offset > $m5_pitch - 0.001} { return $x }
        set x [expr {$x - 0.054}]
    }
    error "no site within 8 of [format %.3f $x] um puts an M5 track on the pin edge"
}

set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [$inst getName]
    if {[string match $line_buffer_west $name]} {
        set side west
    } elseif {[string match $line_buffer_east $name]} {
        set side east
    } else {
        error "line buffer macro $name names no direction"
    }
    dict lappend buffers $side $name
}
foreach side {west east} {
    set names [lsort -dictionary [dict get $buffers $side]]
    if {[llength $names] != 4} { error "$side line buffer has [llength $names] macros, not 4" }
    foreach name $names index {0 1 2 3} {
        set x [dict get $buffer_left $side]
        set y [expr {$rf_bottom + ($index / 2) * $rf_step}]
        if {$index % 2} {
            place_macro -macro_name $name -location [list [on_m5_track [expr {$x + $rf_pair_width - $rf_width}]] $y] -orientation R0
        } else {
            place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation MY
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# pll notch
# No cell and no signal wire may enter the PLL's notch, so it is a hard placement
# blockage and an obstruction on every signal layer. The grid's M8 and M9 straps cross it.
set notch_left [expr {$die_width / 2 - $notch_width / 2}]
set notch_right [expr {$die_width / 2 + $notch_width / 2}]
set notch_bottom [expr {$die_height - $notch_depth}]
odb::dbBlockage_create $block [um $notch_left] [um $notch_bottom] [um $notch_right] [um $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [um $notch_left] [um $notch_bottom] [um $notch_right] [um $die_height]
}

# rows and taps
# Rows that cross the notch are split at its sides, so that no tap lands inside it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $notch_bottom] || [$box xMax] <= [um $notch_left] || [$box xMin] >= [um $notch_right]} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set site_master [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set left_sites [expr {([um $notch_left] - [$box xMin]) / $spacing}]
    set right_start [expr {[$box xMin] + int(ceil(double([um $notch_right] - [$box xMin]) / $spacing)) * $spacing}]
    set right_sites [expr {([$box xMax] - $right_start) / $spacing}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site_master [$box xMin] [lindex $origin 1] $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site_master $right_start [lindex $origin 1] $orient HORIZONTAL $right_sites $spacing
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Flit pins fill the central band of their edge in bit order, receive and transmit
# alternating by byte, on two layers in turn.
proc place_edge {edge names layers first last} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($last - $first) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$first + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc flit_pins {port} {
    set names [list ${port}_rx_valid ${port}_tx_valid]
    foreach bit {0 1 2 3} { lappend names ${port}_rx_credit\[$bit\] ${port}_tx_credit\[$bit\] }
    for {set byte 0} {$byte < 33} {incr byte} {
        foreach direction {rx tx} {
            for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend names ${port}_${direction}_flit\[$bit\] }
        }
    }
    return $names
}

set pin_bottom [expr {$band_bottom + $macro_halo}]
set pin_top [expr {$band_top - $macro_halo}]
place_edge west [flit_pins a] $pin_layers_horizontal $pin_bottom $pin_top
place_edge east [flit_pins b] $pin_layers_horizontal $pin_bottom $pin_top

set south_pins [list clk_csr rst_csr_n csr_req csr_write]
for {set bit 0} {$bit < 12} {incr bit} { lappend south_pins csr_addr\[$bit\] }
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins csr_wdata\[$bit\] csr_rdata\[$bit\] }
lappend south_pins csr_ack rst_n test_mode scan_en
for {set bit 0} {$bit < 16} {incr bit} { lappend south_pins scan_in\[$bit\] scan_out\[$bit\] }
place_edge south $south_pins $pin_layers_vertical \
    [expr {$core_left + 2 * $pair_width + 2.0}] [expr {$core_right - 2 * $pair_width - 2.0}]

# The clock enters just east of the notch, where the trunk turns south past it.
place_pin -pin_name clk -layer M7 -location [list [expr {$notch_right + 2.0}] $die_height] -force_to_die_boundary

foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} { error "port [$term getName] has no pin" }
}

set_routing_layers -signal $signal_layers
report_design_area

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

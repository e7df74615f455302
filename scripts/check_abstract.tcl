# openroad -exit scripts/check_abstract.tcl, with VIEW_LEF, VIEW_LIBS (a list) and LAYOUT_FACTS
set platform_dir $::env(PLATFORM_DIR)
set lef_file $::env(VIEW_LEF)
set lib_files $::env(VIEW_LIBS)

set failures 0
proc fail {text} {
    global failures
    if {$failures < 20} { puts "FAIL: $text" }
    incr failures
}

# layout facts
set die {}
set notch {}
set ports {}
set shapes {}
set facts [open $::env(LAYOUT_FACTS)]
foreach line [split [read $facts] \n] {
    set words [split [string trim $line]]
    switch [lindex $words 0] {
        die { set die [lrange $words 1 4] }
        notch { set notch [lrange $words 1 4] }
        pin {
            lassign $words - name direction layer
            dict set ports $name $direction
            dict lappend shapes $name [list $layer {*}[lrange $words 4 7]]
        }
    }
}
close $facts
if {[llength $die] != 4 || [llength $notch] != 4 || ![dict size $ports]} {
    puts "FAIL: $::env(LAYOUT_FACTS) lacks the die, the notch or the pins"
    exit 1
}
lassign $die die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

proc same {a b} { expr {abs($a - $b) < 0.0005} }
proc inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer u0 v0 u1 v1
    expr {$x0 >= $u0 - 0.0005 && $y0 >= $v0 - 0.0005 && $x1 <= $u1 + 0.0005 && $y1 <= $v1 + 0.0005}
}
proc overlap {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b u0 v0 u1 v1
    expr {min($x1, $u1) - max($x0, $u0) > 0.0005 && min($y1, $v1) - max($y0, $v0) > 0.0005}
}

# abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set master [[ord::get_db] findMaster cbr_slice]
if {$master eq "NULL"} {
    puts "FAIL: $lef_file holds no macro cbr_slice"
    exit 1
}
proc microns {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value } }

set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {![same $width $die_width] || ![same $height $die_height]} {
    fail "abstract is $width x $height um, the layout's die $die_width x $die_height um"
}

set found {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set found $name 1
    if {![dict exists $ports $name]} { fail "abstract pin $name is no port of the layout"; continue }
    if {[$mterm getIoType] ne [dict get $ports $name]} {
        fail "abstract pin $name is [$mterm getIoType], the layout's port [dict get $ports $name]"
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend boxes [list [[$box getTechLayer] getName] {*}[microns $box]] }
    }
    foreach shape [dict get $shapes $name] {
        set matched 0
        foreach box $boxes {
            if {[lindex $box 0] eq [lindex $shape 0] && [inside [lrange $shape 1 4] [lrange $box 1 4]]} { set matched 1; break }
        }
        if {!$matched} { fail "abstract pin $name does not cover the layout's shape $shape" }
    }
}
dict for {name direction} $ports {
    if {![dict exists $found $name]} { fail "layout port $name is missing from the abstract" }
}

# Below M8 the obstructions cover the die but the notch, and on M8 and M9 the whole die.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [microns $box]
}
set notch_box [lmap value $notch offset [list $die_left $die_bottom $die_left $die_bottom] { expr {$value - $offset} }]
set notch_area [expr {([lindex $notch_box 2] - [lindex $notch_box 0]) * ([lindex $notch_box 3] - [lindex $notch_box 1])}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructions $layer]} { fail "abstract has no obstruction on $layer"; continue }
    set area 0.0
    set open 1
    set covered 0
    foreach box [dict get $obstructions $layer] {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        if {[overlap $box $notch_box]} { set open 0 }
        if {[inside $notch_box $box]} { set covered 1 }
    }
    if {$layer in {M8 M9}} {
        set expected [expr {$die_width * $die_height}]
        if {!$covered} { fail "abstract leaves the notch open on $layer" }
    } else {
        set expected [expr {$die_width * $die_height - $notch_area}]
        if {!$open} { fail "abstract blocks the notch on $layer" }
    }
    if {abs($area - $expected) > 0.01} {
        fail [format "obstructions on %s cover %.2f um2, not %.2f" $layer $area $expected]
    }
}
puts [format "abstract: %.2f x %.2f um, %d pins, notch %s open below M8" $width $height [dict size $found] $notch_box]

# timing models
foreach lib_file $lib_files {
    set before [lmap library [get_libs -quiet *] { get_name $library }]
    read_liberty $lib_file
    set names [lmap library [get_libs -quiet *] { get_name $library }]
    set name [lindex [lmap name $names { expr {$name in $before ? [continue] : $name} }] 0]
    set cell [lindex [get_lib_cells -quiet $name/cbr_slice] 0]
    if {$cell eq ""} { fail "$lib_file holds no cell cbr_slice"; continue }
    set found {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus] || [$port is_pwr_gnd]} continue
        set name [get_property $port name]
        set direction [string toupper [get_property $port direction]]
        dict set found $name 1
        if {![dict exists $ports $name]} { fail "[file tail $lib_file]: pin $name is no port of the layout"; continue }
        if {$direction ne [dict get $ports $name]} {
            fail "[file tail $lib_file]: pin $name is $direction, the layout's port [dict get $ports $name]"
        }
    }
    dict for {name direction} $ports {
        if {$direction ne "INOUT" && ![dict exists $found $name]} { fail "[file tail $lib_file]: layout port $name is missing" }
    }
    set area [get_property $cell area]
    if {abs($area - $die_width * $die_height) > 0.01} {
        fail [format "%s: area %.3f um2, the layout's die %.3f um2" [file tail $lib_file] $area [expr {$die_width * $die_height}]]
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {!$arcs} { fail "[file tail $lib_file] has no timing arcs" }
    puts "[file tail $lib_file]: [dict size $found] pins, $arcs timing arc sets"
}

if {$failures} {
    puts "check_abstract: $failures failures"
    exit 1
}
puts "check_abstract: abstract and timing models agree with the layout"

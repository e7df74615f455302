source flow/settings.tcl

read_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix eco1

# release 1.0's least hold margin in this timer, the floor for the ECO's
set spef_file $build_dir/start.spef
source $extract_hook
set release_hold [worst_slack -min]
puts "eco: release 1.0 holds [format %.1f $release_hold] ps at the fast corner"


# release 1.0 as it stands
# The database escapes the brackets of flattened names. The script works on plain names.
proc plain {name} { return [string map [list "\\" ""] $name] }
proc escaped {name} { return [string map [list \[ "\\\[" \] "\\\]"] $name] }

set before {}
set registers {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
    set dollar [string first {$} $name]
    if {$dollar > 0} { dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst }
}

set old_nets {}
foreach net [$block getNets] { dict set old_nets [$net getName] [$net isDoNotTouch] }

# Fill goes out first, and the router starts to follow the edits.
remove_fillers
global_route -start_incremental

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name" }
    return [dict get $::registers $name]
}

proc instance {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [plain [$inst getName]]/$pin is not connected" }
    return [$iterm getNet]
}

# a register's output as its flop drives it, the complement
proc output_of {name} { return [pin_net [register $name] QN] }

proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

# a buffer from a net to pins that it takes over, placed at the pins
# The write data's last gate, an XOR, ends a path that release 1.0 left with little
# slack, so it takes the largest size of its kind.
proc drive_pins {pins net name} {
    global block db
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^(XN?OR2)x[0-9p]+_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] all kind vt]} {
            $driver swapMaster [$db findMaster ${kind}x2_ASAP7_75t_$vt]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    touch $output
    return $buffer
}

proc starts_with {prefix name} { return [string equal -length [string length $prefix] $prefix $name] }

# Clock gates and clock nets are untouchable after the tree: a rewired pin of one lifts that
# for its own change only.
proc move_load {inst pin net} {
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$old_held} { $old setDoNotTouch 0 }
    $iterm disconnect
    if {$old_held} { $old setDoNotTouch 1 }
    join_net $iterm $net
    if {$held} { $inst setDoNotTouch 1 }
}

# ECO logic
# The synthesized patch is copied into the database cell by cell. Its registers take the
# names they have in the release 1.1 netlist, under the instance that they join; its
# gates and nets are named after the patch and the instance.
proc read_patch {file} {
    set text [read [open $file]]
    set cells {}
    foreach {all master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {pall pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            dict set pins $pin [string trim $net]
        }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    if {[llength $cells] == 0} { error "eco: no cells in $file" }
    return $cells
}

# The registers of release 1.1's synthesis, by their source names, give the new
# registers their instance names.
set synth_registers {}
set record [open $::env(ECO_REGISTERS)]
while {[gets $record line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] source fate instance
    if {$fate eq "kept"} { dict set synth_registers $source $instance }
}
close $record

proc insert_patch {cells tag scope inputs} {
    global block db synth_registers
    set nets $inputs
    set created {}
    foreach cell $cells {
        lassign $cell master_name name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "eco: no master $master_name" }
        set dollar [string first {$} $name]
        if {$dollar > 0} {
            set source "$scope[string range $name 0 [expr {$dollar - 1}]]"
            if {![dict exists $synth_registers $source]} { error "eco: release 1.1's synthesis keeps no register $source" }
            set inst_name [dict get $synth_registers $source]
        } else {
            set inst_name "${::eco_prefix}_${tag}_$name"
        }
        set inst [odb::dbInst_create $block $master [escaped $inst_name]]
        if {$inst eq "NULL"} { error "eco: cannot create $inst_name" }
        lappend created $inst
        dict for {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                set net [odb::dbNet_create $block [escaped "${::eco_prefix}_${tag}_$net_name"]]
                dict set nets $net_name $net
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
            join_net $iterm [dict get $nets $net_name]
        }
    }
    return [list $created $nets]
}

# A register output that the patch reads gets a buffer beside its flop for the patch's
# loads, so that release 1.0's paths from that register keep their load.
proc isolate_taps {created tag} {
    global block db
    set new {}
    foreach inst $created { dict set new $inst 1 }
    set nets {}
    foreach inst $created {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            dict set nets [$iterm getNet] 1
        }
    }
    set buffers {}
    set count 0
    foreach net [dict keys $nets] {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [dict exists $new $driver] || ![[$driver getMaster] isSequential]} continue
        if {[$net getSigType] eq "CLOCK"} continue
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] "${::eco_prefix}_${tag}_tap$count"]
        set output [odb::dbNet_create $block "${::eco_prefix}_${tag}_tap${count}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm [$net getITerms] {
            if {[dict exists $new [$iterm getInst]] && [$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        touch $net
        touch $output
        lappend buffers $buffer
        incr count
    }
    return $buffers
}

# where a new cell starts
proc seed_placement {created} {
    set new {}
    foreach inst $created { dict set new $inst 1 }
    set where {}
    set anchored {}

    # A cell that drives macro pins sits at them: the write data of a bank then stays at its
    # macros, and only the two flip enables run there from the bank's logic.
    foreach inst $created {
        set sum_x 0; set sum_y 0; set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[[[$other getInst] getMaster] getType] ne "BLOCK"} continue
                set box [$other getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            dict set where $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            dict set anchored $inst 1
        }
    }

    # Other cells follow their loads, so that a cone of logic gathers where its result is
    # used and only its inputs travel; a cell whose loads are not placed yet follows its
    # inputs.
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $created {
            if {[dict exists $anchored $inst]} continue
            foreach side {output input} {
                set sum_x 0; set sum_y 0; set count 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    if {[llength [$net getITerms]] > 40} continue
                    if {$side eq "output" && ![$iterm isOutputSignal]} continue
                    if {$side eq "input" && ![$iterm isInputSignal]} continue
                    foreach other [$net getITerms] {
                        set peer [$other getInst]
                        if {$peer eq $inst} continue
                        if {$side eq "output" && ![$other isInputSignal]} continue
                        if {[dict exists $new $peer]} {
                            if {![dict exists $where $peer]} continue
                            lassign [dict get $where $peer] x y
                        } else {
                            lassign [$peer getLocation] x y
                        }
                        incr sum_x $x; incr sum_y $y; incr count
                    }
                }
                if {$count > 0} break
            }
            if {$count > 0} {
                dict set where $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    foreach inst $created {
        if {![dict exists $where $inst]} { error "eco: [$inst getName] joins no placed cell" }
        lassign [dict get $where $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# ends that a net's load reaches, register data pins, macro pins and ports, in a search
# that stops at the first end outside scope
proc reaches_outside {iterm scope} {
    set seen {}
    set queue [list $iterm]
    while {[llength $queue] > 0} {
        set queue [lassign $queue term]
        set inst [$term getInst]
        set master [$inst getMaster]
        set sequential [expr {[$master isSequential] || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]]}]
        if {$sequential} {
            if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] in {SI SE CLK}} continue
            if {![starts_with $scope [plain [$inst getName]]]} { return 1 }
            continue
        }
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal]} continue
            set net [$out getNet]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            if {[llength [$net getBTerms]] > 0} { return 1 }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend queue $load }
            }
        }
    }
    return 0
}

# whether a load leads to registers or macros inside scope, and outside it
proc reach_kinds {iterm scope} {
    set inside 0
    set outside 0
    set seen {}
    set queue [list $iterm]
    while {[llength $queue] > 0} {
        set queue [lassign $queue term]
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} {
            if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] in {SI SE CLK}} continue
            if {[starts_with $scope [plain [$inst getName]]]} { set inside 1 } else { set outside 1 }
            continue
        }
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal]} continue
            set net [$out getNet]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            if {[llength [$net getBTerms]] > 0} { set outside 1 }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend queue $load }
            }
        }
    }
    return [list $inside $outside]
}

set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }

# register block
set csr_cells [read_patch $::env(ECO_CSR_PATCH)]
set inputs [dict create \
    clk [pin_net [register u_csr.err_inject\[0\]] CLK] \
    reset_n [output_of {reset_branch[7]}] \
    request_sync_n [output_of u_csr.u_request_sync.sync_stage2] \
    request_seen_n [output_of u_csr.request_seen] \
    request_write_n [output_of u_csr.request_write]]
for {set i 0} {$i < 10} {incr i} {
    dict set inputs "request_index_n\[$i\]" [output_of "u_csr.request_index\[$i\]"]
}
for {set i 8} {$i < 20} {incr i} {
    dict set inputs "request_wdata_n\[$i\]" [output_of "u_csr.request_wdata\[$i\]"]
    dict set inputs "read_hold_old\[$i\]" [pin_net [register "u_csr.read_hold\[$i\]"] D]
}
lassign [insert_patch $csr_cells csr u_csr. $inputs] csr_created csr_nets
set taps [isolate_taps $csr_created csr]
set added [concat $csr_created $taps]
set seeds [list $csr_created]
for {set i 8} {$i < 20} {incr i} {
    set net [dict get $csr_nets "read_hold_next\[$i\]"]
    move_load [register "u_csr.read_hold\[$i\]"] D $net
    touch $net
    touch [dict get $csr_nets "read_hold_old\[$i\]"]
}
set inject_nets [dict create inject_done_n [output_of u_dir.err_inject_done]]
for {set i 0} {$i < 6} {incr i} {
    dict set inject_nets "inject_first\[$i\]" [dict get $csr_nets "err_inject_first\[$i\]"]
    dict set inject_nets "inject_second\[$i\]" [dict get $csr_nets "err_inject_second\[$i\]"]
}

# directory banks
set bank_cells [read_patch $::env(ECO_BANK_PATCH)]
set sweep_idle [output_of u_dir.sweep_active]
set line_writes {}
set inject_enables {}
set reset_n [output_of {reset_branch[3]}]
for {set bank 0} {$bank < 8} {incr bank} {
    set scope "u_dir.g_bank\[$bank\].u_bank."
    set macros {}
    for {set way 0} {$way < 4} {incr way} { lappend macros [instance "${scope}g_way\[$way\].u_sram.u_macro"] }
    set gates {}
    foreach inst [$block getInsts] {
        if {[starts_with "${scope}u_gate.u_gate" [plain [$inst getName]]]} { lappend gates $inst }
    }
    if {[llength $gates] == 0} { error "eco: bank $bank has no clock gate" }

    set inputs [dict merge $inject_nets [dict create \
        clk [pin_net [register "${scope}s3_op_write"] CLK] \
        reset_n $reset_n \
        sweep_idle $sweep_idle \
        s2_idle [output_of "${scope}s2_valid"] \
        s3_idle [output_of "${scope}s3_valid"] \
        op_write_n [output_of "${scope}s3_op_write"] \
        fix_write_n [output_of "${scope}s3_fix_write"] \
        sweep_write_n [output_of "${scope}sweep_write"] \
        clear_n [output_of "${scope}s3_clear"] \
        corrected_n [output_of "${scope}corrected"] \
        fix_write_old [pin_net [register "${scope}s3_fix_write"] D]]]
    for {set i 0} {$i < 2} {incr i} {
        dict set inputs "write_way_n\[$i\]" [output_of "${scope}s3_write_way\[$i\]"]
        dict set inputs "state\[$i\]" [output_of "${scope}s3_write_word_n\[[expr {20 + $i}]\]"]
        dict set inputs "inject_mode_n\[$i\]" [output_of "u_csr.err_inject\[$i\]"]
    }

    # the line writes of the lower banks, and a tied-low input where there is none
    if {$bank < 7} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "${eco_prefix}_bank${bank}_tie"]
        set low [odb::dbNet_create $block "${eco_prefix}_bank${bank}_low"]
        [$tie findITerm L] connect $low
    }
    for {set i 0} {$i < 7} {incr i} {
        dict set inputs "lower_line_write\[$i\]" [expr {$i < $bank ? [dict get $line_writes $i] : $low}]
    }
    for {set i 0} {$i < 8} {incr i} {
        dict set inputs "s3_set_n\[$i\]" [output_of "${scope}s3_set\[$i\]"]
        dict set inputs "address_old\[$i\]" [pin_net [lindex $macros 0] "addr_in\[$i\]"]
    }
    for {set w 0} {$w < 4} {incr w} {
        dict set inputs "parity\[$w\]" [output_of "${scope}s2_parity_n\[$w\]"]
        dict set inputs "parity_old\[$w\]" [pin_net [register "${scope}s2_parity_n\[$w\]"] D]
        dict set inputs "table_old\[$w\]" [pin_net [register "${scope}s2_table_poisoned\[$w\]"] D]
        dict set inputs "table_clean\[$w\]" [output_of "${scope}s2_table_poisoned\[$w\]"]
        dict set inputs "read_enable\[$w\]" [pin_net [lindex $macros $w] ce_in]
    }
    for {set i 0} {$i < 3} {incr i} {
        dict set inputs "issue_op\[$i\]" [pin_net [register "${scope}s2_cmd\[[expr {42 + $i}]\]"] D]
    }
    for {set k 0} {$k < 64} {incr k} {
        dict set inputs "write_data\[$k\]" [pin_net [lindex $macros 0] "wd_in\[$k\]"]
    }

    # The arbiter's loads of s2 valid are told from the bank's own by where they lead.
    set s2_net [dict get $inputs s2_idle]
    set arbiter_loads {}
    set arbiter_inverted {}
    foreach load [$s2_net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![reaches_outside $load $scope]} continue
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            # an inverter that serves both sides is split below it
            foreach sub [[pin_net $inst Y] getITerms] {
                if {[$sub isInputSignal] && [reaches_outside $sub $scope]} { lappend arbiter_inverted $sub }
            }
        } else {
            lappend arbiter_loads $load
        }
    }
    if {[llength $arbiter_loads] + [llength $arbiter_inverted] == 0} { error "eco: bank $bank, no arbiter load of s2 valid" }

    lassign [insert_patch $bank_cells "bank$bank" $scope $inputs] created nets
    if {$bank < 7} { lappend created $tie }
    set taps [isolate_taps $created "bank$bank"]
    lappend added {*}$created {*}$taps

    # loads onto the patch's outputs
    for {set w 0} {$w < 4} {incr w} {
        move_load [register "${scope}s2_parity_n\[$w\]"] D [dict get $nets "parity_next\[$w\]"]
        move_load [register "${scope}s2_table_poisoned\[$w\]"] D [dict get $nets "table_next\[$w\]"]
    }
    for {set i 0} {$i < 3} {incr i} { move_load [register "${scope}s2_cmd\[[expr {42 + $i}]\]"] D [dict get $nets "s2_op_next\[$i\]"] }
    move_load [register "${scope}s3_fix_write"] D [dict get $nets s3_fix_write_next]
    move_load [register "${scope}corrected"] D [dict get $nets corrected_next]
    # The write data and read enables reach the macros through a buffer each, which the
    # patch's own gates would drive slowly over the macros' pins.
    for {set k 0} {$k < 64} {incr k} {
        set pins {}
        foreach macro $macros { lappend pins [$macro findITerm "wd_in\[$k\]"] }
        set buffer [drive_pins $pins [dict get $nets "write_data_eco\[$k\]"] "${eco_prefix}_bank${bank}_data$k"]
        lappend created $buffer
        lappend added $buffer
    }
    for {set i 0} {$i < 8} {incr i} {
        set pins {}
        foreach macro $macros { lappend pins [$macro findITerm "addr_in\[$i\]"] }
        set buffer [drive_pins $pins [dict get $nets "address_eco\[$i\]"] "${eco_prefix}_bank${bank}_address$i"]
        lappend created $buffer
        lappend added $buffer
    }
    for {set w 0} {$w < 4} {incr w} {
        move_load [lindex $macros $w] ce_in [dict get $nets "read_enable_eco\[$w\]"]
    }

    # The clones of the bank's clock gate may take their enable from buffers of one net,
    # so each enable net gets its own OR with the patch's extra terms.
    set enables {}
    foreach gate $gates { dict lappend enables [pin_net $gate ENA] $gate }
    set count 0
    dict for {enable users} $enables {
        set or [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_SL] "${eco_prefix}_bank${bank}_busy$count"]
        set net [odb::dbNet_create $block "${eco_prefix}_bank${bank}_busy${count}_net"]
        [$or findITerm A] connect $enable
        [$or findITerm B] connect [dict get $nets busy_extra]
        [$or findITerm Y] connect $net
        foreach gate $users { move_load $gate ENA $net }
        lappend created $or
        lappend added $or
        touch $enable
        touch $net
        incr count
    }
    foreach load $arbiter_loads {
        $load disconnect
        $load connect [dict get $nets claimed_n]
    }
    foreach load $arbiter_inverted {
        $load disconnect
        $load connect [dict get $nets claimed]
    }
    dict set line_writes $bank [dict get $nets line_write]
    dict set inject_enables $bank [dict get $nets inject_enable]
    lappend seeds $created
    puts "eco: bank $bank, [llength $created] cells, arbiter loads [llength $arbiter_loads] direct and [llength $arbiter_inverted] inverted"
    dict for {port net} $nets { touch $net }
    dict for {port net} $inputs { touch $net }
}

# directory
# The injection's done event now comes from the banks' own choice of the injecting bank.
set dir_cells [read_patch $::env(ECO_DIR_PATCH)]
set inputs [dict create reset_n $reset_n]
for {set bank 0} {$bank < 8} {incr bank} { dict set inputs "inject_enable\[$bank\]" [dict get $inject_enables $bank] }
lassign [insert_patch $dir_cells dir u_dir. $inputs] created nets
set taps [isolate_taps $created dir]
lappend added {*}$created {*}$taps
lappend seeds $created
move_load [register u_dir.err_inject_done] D [dict get $nets inject_done_next]
touch [dict get $nets inject_done_next]

# Release 1.0's directory flips bits 0 and 1 of a stored line while the mode is set. Its
# loads of the mode registers, told from the register block's by where they lead, are
# tied to the value of mode 0, so that it flips nothing and the pass does the flipping.
set ties 0
for {set i 0} {$i < 2} {incr i} {
    set mode_net [output_of "u_csr.err_inject\[$i\]"]
    foreach load [$mode_net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![dict exists $before [plain [$inst getName]]]} continue
        lassign [reach_kinds $load u_csr.] inside outside
        if {!$outside} continue
        if {!$inside} {
            set split [list [list $load TIEHIx1_ASAP7_75t_L H]]
        } elseif {[string match INV* [[$inst getMaster] getName]]} {
            set split {}
            foreach sub [[pin_net $inst Y] getITerms] {
                if {![$sub isInputSignal]} continue
                lassign [reach_kinds $sub u_csr.] sub_inside sub_outside
                if {$sub_inside && $sub_outside} { error "eco: a load of mode bit $i serves both the register block and the directory" }
                if {$sub_outside} { lappend split [list $sub TIELOx1_ASAP7_75t_L L] }
            }
        } else {
            error "eco: a load of mode bit $i serves both the register block and the directory"
        }
        foreach item $split {
            lassign $item term master pin
            set tie [odb::dbInst_create $block [$db findMaster $master] "${eco_prefix}_mode${i}_tie$ties"]
            set net [odb::dbNet_create $block "${eco_prefix}_mode${i}_tie${ties}_net"]
            [$tie findITerm $pin] connect $net
            set old [$term getNet]
            $term disconnect
            $term connect $net
            touch $old
            touch $net
            lappend added $tie
            lappend seeds [list $tie]
            incr ties
        }
    }
}
if {$ties == 0} { error "eco: no directory load of the mode registers" }
puts "eco: $ties loads of the mode registers tied off"
puts "eco: [llength $added] cells added"

# placement of the new cells
# Release 1.0's cells are locked for every legalization and untouchable for every repair,
# so only the ECO's own cells are placed, sized and buffered.
# Nets that the ECO did not cut or join are untouchable too for setup and slew repair,
# so that it buffers no path of release 1.0 alone.
proc hold_release {held} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::before [plain [$inst getName]]]} continue
        $inst setDoNotTouch $held
        if {$held && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        if {!$held && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    hold_nets $held
}

proc hold_nets {held} {
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![dict exists $::old_nets $name] || [dict exists $::touched $name]} continue
        if {[$net getSigType] in {POWER GROUND CLOCK} || [dict get $::old_nets $name]} continue
        $net setDoNotTouch $held
    }
}

foreach seed $seeds { seed_placement $seed }
hold_release 1
detailed_placement
check_placement

# New registers take a leaf of the gate that clocks their neighbours: the bank's own
# registers, or the register block's core-clock registers.
set neighbours {}
dict for {register flop} $registers {
    if {[regexp {^(u_dir\.g_bank\[[0-9]\]\.u_bank\.)} $register all scope]} {
        if {[string match "*poison*" $register]} continue
    } elseif {[regexp {^u_csr\.(read_hold|err_inject|ce_count|agent_mask)} $register]} {
        set scope u_csr.
    } else {
        continue
    }
    dict lappend neighbours $scope $flop
}
# Each new register joins the leaf whose buffer is nearest to it, so that its clock wire
# stays short: a leaf's wire runs from its buffer, and a sink far from the buffer lengthens
# it for every sink of the leaf (release 1.1's first layout joined the nearest register's
# leaf, whose buffer stood up to 95 um away, and broke the clock slew limit on 15 pins).
# A leaf takes a few new sinks at most, so that no leaf's latency grows by more than a
# few picoseconds against its neighbours, and only a leaf whose slowest sink has headroom
# under the clock slew limit in release 1.0's own parasitics.
set leaf_new_sinks 4
set leaf_slew_headroom 58.0
set leaf_reach 20000
set clock_slew_limit 68.0
source flow/clock_slew.tcl
source flow/drv_check.tcl
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: clock net [$net getName] has no driver"
}
set leaves {}
dict for {scope flops} $neighbours {
    set nets {}
    foreach flop $flops { dict set nets [[pin_net $flop CLK] getName] [pin_net $flop CLK] }
    dict for {name net} $nets {
        lassign [[leaf_driver $net] getLocation] dx dy
        dict set leaves $scope $name [list $net $dx $dy [leaf_slew $net]]
    }
}
set leaf_sinks {}
set joined {}
set relocated {}
foreach inst $added {
    if {![[$inst getMaster] isSequential]} continue
    set name [plain [$inst getName]]
    set scope [expr {[string match u_csr.* $name] ? "u_csr." : [string range $name 0 [string first .u_bank. $name]+7]}]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach pass {headroom any} {
        dict for {leaf entry} [dict get $leaves $scope] {
            lassign $entry net dx dy slew
            if {[dict exists $leaf_sinks $leaf] && [dict get $leaf_sinks $leaf] >= $leaf_new_sinks} continue
            if {$pass eq "headroom" && $slew > $leaf_slew_headroom} continue
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $leaf }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { error "eco: no clock leaf for $name" }
    dict incr leaf_sinks $best
    set net [lindex [dict get $leaves $scope $best] 0]
    dict set joined $best $net
    # A register far from every leaf with room moves beside that leaf's registers: its data
    # wires grow instead, which timing repair can buffer, while a long leaf wire slows every
    # clock pin of the leaf.
    if {$best_distance > $leaf_reach} {
        set sum_x 0; set sum_y 0; set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] sx sy
            incr sum_x $sx; incr sum_y $sy; incr count
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        lappend relocated $inst
    }
    move_load $inst CLK $net
    puts [format "eco: %s joins %s, %.1f um from its buffer" $name $best [expr {$best_distance / 1000.0}]]
}
if {[llength $relocated] > 0} {
    detailed_placement
    check_placement
}
# distances from the leaf buffers as placed
set reach_worst 0
foreach inst $added {
    if {![[$inst getMaster] isSequential]} continue
    lassign [[leaf_driver [pin_net $inst CLK]] getLocation] dx dy
    lassign [$inst getLocation] x y
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $reach_worst} { set reach_worst $distance }
}
puts [format "eco: %d new registers moved beside their leaves, the farthest now %.1f um from its leaf buffer" \
    [llength $relocated] [expr {$reach_worst / 1000.0}]]

# Every net of a new or resized cell, and every net cut open, loses its wires and is
# routed again.
proc route_touched {} {
    global block before touched build_dir signal_layers
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
        }
    }
    set count 0
    dict for {name net} $touched {
        if {[catch {$net getWire} wire]} continue
        incr count
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $count nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}

proc extract_and_report {} {
    global block build_dir extract_hook platform_dir
    set spef_file $build_dir/final.spef
    source $extract_hook
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

route_touched
extract_and_report
check_leaf_slew [dict values $joined] $clock_slew_limit $build_dir/clock_slew_first.rpt

# repair on extracted wires
# Setup is repaired on the ECO's own cells and nets. Hold is repaired wherever it fell
# below release 1.0's own least margin in this timer: new sinks on a leaf make it later,
# which takes hold margin from release 1.0's paths into that leaf.
# Setup is aimed a few picoseconds past zero, since each route moves the slack by that much.
# A round also follows while a pin is over its slew or capacitance limit: the router can
# draw a repair buffer's wire much longer than its estimate (record r26: a 225 um detour).
set eco_setup_margin 5
for {set round 1} {$round <= 6} {incr round} {
    set drv [drv_violations]
    puts "eco: before round $round, $drv pins over their maximum slew or capacitance"
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= $release_hold && $drv == 0} break
    global_route -start_incremental
    repair_design -slew_margin $drv_slew_margin
    if {[worst_slack -max] < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
    hold_nets 0
    repair_timing -hold -hold_margin $release_hold
    hold_nets 1
    detailed_placement
    check_placement
    route_touched
    extract_and_report
}
hold_release 0

# counts against release 1.0
set added_count 0
set resized_count 0
set moved_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match FILLER* [[$inst getMaster] getName]]} continue
    set name [plain [$inst getName]]
    if {![dict exists $before $name]} { incr added_count; continue }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} { incr resized_count }
    if {$location ne [$inst getLocation]} { incr moved_count }
}
puts "eco: $added_count cells added, $resized_count resized, $moved_count moved"

filler_placement $filler_cells
global_connect
check_placement
check_antennas -report_file $build_dir/antenna.rpt

# hand-off database, written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "unrouted nets: $unrouted"

extract_and_report
if {[check_leaf_slew [dict values $joined] $clock_slew_limit $build_dir/clock_slew.rpt] > 0} {
    error "eco: clock slew over $clock_slew_limit ps on a joined leaf, see clock_slew.rpt"
}
report_design_area
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build_dir/final_hold.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_drv.rpt
check_drv $build_dir/final_drv_limits.rpt

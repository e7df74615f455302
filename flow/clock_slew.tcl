# Clock slew of leaves that an ECO joined, in the timer's loaded parasitics (the slow
# corner gives the largest slew). Sourced by the ECO script.

# the largest slew at any sink of a clock net
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
# Every clock pin of a leaf that took new registers stays under the clock slew limit at the
# slow corner, with room for the sign-off's typical corner (about 0.82 times the slow one).
proc check_leaf_slew {nets limit report} {
    if {[llength $nets] == 0} { error "clock slew: no leaf to check" }
    set out [open $report w]
    set over 0
    set worst 0.0
    foreach net $nets {
        set slew [leaf_slew $net]
        puts $out [format "%-70s %6.1f ps" [$net getName] $slew]
        if {$slew > $worst} { set worst $slew }
        if {$slew > $limit} { incr over }
    }
    close $out
    puts [format "eco: clock slew on %d joined leaves at most %.1f ps (limit %.1f), %d over" [llength $nets] $worst $limit $over]
    return $over
}


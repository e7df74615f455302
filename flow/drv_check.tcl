# Electrical limits on the timer's loaded parasitics: pins over their maximum slew or
# capacitance, in the case analysis that is set. Sourced by the ECO script.
proc drv_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
# Fails the stage when a pin is over its limit, after writing the violators to the report.
proc check_drv {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set count [drv_violations]
    puts "eco: $count pins over their maximum slew or capacitance"
    if {$count > 0} { error "eco: $count pins over their maximum slew or capacitance, see $report" }
}

# Flat setup and hold across both levels, one mode and corner

set failures 0

proc result {passed item text} {
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        incr ::failures
        puts "FAIL $item: $text"
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL settings: $name is not set, so the check can't run"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL inputs: $path is missing, so the check can't run"
        exit 1
    }
    return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set setup_limit [setting FLAT_SETUP_SLACK_PS]
set hold_limit [setting FLAT_HOLD_SLACK_PS]
set reports [setting FLAT_REPORTS]
file mkdir $reports
puts "Flat timing of mode $mode at corner $corner"

source [file join [file dirname [info script]] flat_design.tcl]

# Fail on endpoints that no clock times
utl::teeStringBegin
check_setup -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[regexp -line {^.*unconstrained.*$} $unconstrained line]} {
    result 0 constrained "$mode $corner: $line"
}

# Report the worst paths of each side
set stem $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${stem}_hold.rpt

# Setup and hold slack against the limits
set setup [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "Setup WNS %.1f ps, TNS %.1f ps" $setup $setup_tns]
puts [format "Hold WNS %.1f ps, TNS %.1f ps" $hold $hold_tns]
result [expr {$setup >= $setup_limit}] setup/$mode/$corner [format "worst slack %.1f ps, limit %.1f ps" $setup $setup_limit]
result [expr {$hold >= $hold_limit}] hold/$mode/$corner [format "worst slack %.1f ps, limit %.1f ps" $hold $hold_limit]

set handle [open ${stem}_summary.rpt w]
puts $handle [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" $setup $setup_tns $hold $hold_tns]
close $handle

puts "$failures checks of $mode at $corner missed"
exit [expr {$failures > 0}]

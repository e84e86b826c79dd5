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
# An input port that reads nothing, such as an unused bit of the AHB-Lite write data, ends no
# path, but the timer lists it; it is counted and left out. So is an endpoint that only a
# set_max_delay bounds, such as the core reset that test_mode hands to the partition resets.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
set unread 0
set untimed {}
set delay_bound {}
foreach line [lrange [split $unconstrained "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set port [get_ports -quiet $name]
    set net [expr {$port eq "" ? "" : [get_nets -quiet -of_objects $port]}]
    if {$port ne "" && [get_property $port direction] eq "input"
            && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
        incr unread
    } else {
        utl::teeStringBegin
        report_checks -to [get_pins -quiet $name] -path_delay max -unconstrained
        set bounded [utl::teeStringEnd]
        if {[regexp -line {^\s*[-\d.]+\s+[-\d.]+\s+max_delay\s*$} $bounded]} {
            lappend delay_bound $name
        } else {
            lappend untimed $name
        }
    }
}
puts "Endpoints bound by a path delay alone: [llength $delay_bound]"
if {[regexp {There are (\d+) unconstrained} $unconstrained -> listed] && $listed != $unread + [llength $untimed] + [llength $delay_bound]} {
    puts "FAIL inputs: $listed unconstrained endpoints listed, [expr {$unread + [llength $untimed]}] read"
    exit 1
}
puts "Unread input ports: $unread"
foreach name $untimed {
    puts "No clock: $name"
}
result [expr {[llength $untimed] == 0}] constrained/$mode/$corner \
    "[llength $untimed] endpoints that no clock times[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"

# Report the worst paths of each side
set stem $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${stem}_hold.rpt

# Setup and hold slack against the limits
# The timer keeps seconds internally; convert to the Liberty's unit, ps in this kit
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    puts "FAIL inputs: no slack was found"
    exit 1
}
puts [format "Setup WNS %.1f ps, TNS %.1f ps" $setup $setup_tns]
puts [format "Hold WNS %.1f ps, TNS %.1f ps" $hold $hold_tns]
result [expr {$setup >= $setup_limit}] setup/$mode/$corner [format "worst slack %.1f ps, limit %.1f ps" $setup $setup_limit]
result [expr {$hold >= $hold_limit}] hold/$mode/$corner [format "worst slack %.1f ps, limit %.1f ps" $hold $hold_limit]

set handle [open ${stem}_summary.rpt w]
puts $handle [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" $setup $setup_tns $hold $hold_tns]
close $handle

puts "$failures checks of $mode at $corner missed"
exit [expr {$failures > 0}]

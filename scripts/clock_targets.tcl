# Clock targets across both levels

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

set tap_limit [setting CLOCK_TAP_SPREAD_PS]
set insertion_limit [setting CLOCK_INSERTION_PS]
set skew_limit [setting CLOCK_SKEW_PS]
set clock_name [setting CLOCK_NAME]

source [file join [file dirname [info script]] flat_design.tcl]

# Find the root clock gates: the clock gate cells that drive a partition's pin
set gates {}
foreach part [get_cells -filter "is_hierarchical == true" *] {
    foreach pin [get_pins -of_objects $part -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
            lappend gates $cell
            puts "Partition [get_full_name $part] is clocked through [get_full_name $cell]"
        }
    }
}
if {[llength $gates] == 0} {
    puts "FAIL inputs: no partition clock pin is driven by a clock gate"
    exit 1
}

# Take every pin on the nets at the gates' clock inputs as a tap of the H-tree
set taps {}
foreach gate $gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {![get_property [get_property $pin liberty_port] is_clock]} {
            continue
        }
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[lsearch -exact $taps [get_full_name $load]] < 0} {
                lappend taps [get_full_name $load]
            }
        }
    }
}

# Tap arrivals
set arrivals {}
foreach tap $taps {
    set arrival [get_property [get_pins $tap] arrival_max_rise]
    lappend arrivals $arrival
    puts [format "Tap %-40s %7.1f ps" $tap $arrival]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set spread [expr {$latest - $earliest}]
result [expr {$spread <= $tap_limit}] tap_spread \
    [format "%d taps from %.1f to %.1f ps, spread %.1f ps, limit %.1f ps" [llength $taps] $earliest $latest $spread $tap_limit]

# Register clock arrivals of the clock, partitions' registers and SRAMs included
set sinks [all_registers -clock_pins -clock [get_clocks $clock_name]]
foreach cell [get_cells -hierarchical -filter "is_memory == true" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
}
set count 0
set earliest 1e12
set latest -1e12
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
        continue
    }
    incr count
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}
if {$count == 0} {
    puts "FAIL inputs: no register of $clock_name has a clock arrival"
    exit 1
}
puts "Registers: $count clock pins of $clock_name"
puts [format "Earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "Latest %.1f ps at %s" $latest $latest_pin]
result [expr {$latest <= $insertion_limit}] insertion \
    [format "latest register clock arrival %.1f ps, limit %.1f ps" $latest $insertion_limit]
result [expr {$latest - $earliest <= $skew_limit}] skew \
    [format "register clock arrivals spread over %.1f ps, limit %.1f ps" [expr {$latest - $earliest}] $skew_limit]

puts "$failures of 3 clock targets missed"
exit [expr {$failures > 0}]

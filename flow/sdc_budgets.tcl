# Port budgets of a partition, read from its constraints
# The flow's partition budget timing and the project's budget check both read them here.

# Read each partition's budgets from its constraints
# The constraints run in an interpreter of their own, whose commands note the port delays and the
# clock's uncertainty. A command that it doesn't know stops the check, so that no budget is lost.
proc read_budgets {sdc pins clock_pins} {
    set reader [interp create]
    $reader eval {
        set delays {}
        set uncertainty {}
        set clock_ports {}
        proc get_ports {args} {
            if {[lsearch -glob $args -*] >= 0} {
                error "get_ports $args: options are not read"
            }
            return [lmap pattern [concat {*}$args] { list port $pattern }]
        }
        proc all_inputs {args} { return [list [list inputs [expr {"-no_clocks" in $args}]]] }
        proc all_outputs {args} { return [list [list outputs 0]] }
        proc all_clocks {args} { return {} }
        proc get_clocks {args} { return {} }
        proc get_lib_cells {args} { return {} }
        set period {}
        proc create_clock {args} {
            set at [lsearch -exact $args -period]
            if {$at >= 0} {
                set ::period [lindex $args [expr {$at + 1}]]
            }
            foreach item [lindex $args end] {
                lappend ::clock_ports [lindex $item 1]
            }
        }
        proc set_clock_uncertainty {args} {
            set value [lindex $args end-1]
            if {"-setup" in $args || "-hold" ni $args} { dict set ::uncertainty setup $value }
            if {"-hold" in $args || "-setup" ni $args} { dict set ::uncertainty hold $value }
        }
        proc set_input_delay {args} { lappend ::delays [list input $args] }
        proc set_output_delay {args} { lappend ::delays [list output $args] }
        foreach name {set_case_analysis set_timing_derate set_driving_cell set_load source} {
            proc $name {args} {}
        }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
    }
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    $reader eval $text
    set delays [$reader eval {set delays}]
    set uncertainty [$reader eval {set uncertainty}]
    set clock_ports [concat $clock_pins [$reader eval {set clock_ports}]]
    dict set uncertainty period [$reader eval {set period}]
    interp delete $reader

    # Give each pin the value of the last command that names it, as the timer does
    set budgets {}
    foreach entry $delays {
        lassign $entry direction words
        set sides {max min}
        set value ""
        set objects {}
        for {set i 0} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            switch -- $word {
                -max { set sides max }
                -min { set sides min }
                -clock - -reference_pin { incr i }
                -add_delay - -network_latency_included - -source_latency_included {}
                default {
                    if {$value eq "" && [string is double -strict $word]} {
                        set value $word
                    } else {
                        lappend objects {*}$word
                    }
                }
            }
        }
        foreach object $objects {
            lassign $object kind pattern
            foreach {pin pin_direction} $pins {
                switch -- $kind {
                    port {
                        set hit [string match [string map {[ \\[ ] \\]} $pattern] $pin]
                        if {!$hit && [string first \[ $pattern] >= 0} {
                            set hit [expr {$pattern eq $pin}]
                        }
                    }
                    inputs { set hit [expr {$pin_direction eq "input" && !($pattern && [regsub {\[.*} $pin ""] in $clock_ports)}] }
                    outputs { set hit [expr {$pin_direction eq "output"}] }
                }
                if {$hit && $pin_direction eq $direction} {
                    foreach side $sides {
                        dict set budgets $pin $side $value
                    }
                }
            }
        }
    }
    return [list $budgets $uncertainty $clock_ports]
}

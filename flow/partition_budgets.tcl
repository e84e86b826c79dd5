# The top timed against its partitions' output budgets
#
# A partition's timing view gives the times of its own layout, which lie inside its budgets. Timed
# with them, the top's repair and hold trim may spend what a partition leaves over, and then no
# longer fits the budget. In the top's layout stages, each output pin of a partition therefore
# changes at the latest and the earliest time that its budget allows: the clock-to-output arc from
# the partition's clock pin is set to that time, counted from the mean clock arrival at the
# partition's registers, which its views give for each corner. Each input's setup check is set so
# that the top's data must arrive within the input's budget. The views alone time the final
# layout, its reports and the block's own views.

source $::env(FLOW_DIR)/sdc_budgets.tcl

# Cell delay derate of the constraints, early and late
# The timer derates a set arc as it does a computed one, so the set values are divided by it.
proc cell_derates {sdc} {
    set derates {early 1.0 late 1.0}
    set handle [open $sdc]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$} $line -> side value]} {
            dict set derates $side $value
        }
    }
    close $handle
    return $derates
}

# Mean register clock arrival of a partition at a corner, as its views stage wrote it
proc partition_latency {views module corner} {
    set path $views/${module}_$corner.latency
    if {![file readable $path]} {
        error "flow: $path is missing, so the partition budgets can't be timed"
    }
    set handle [open $path]
    set values [read $handle]
    close $handle
    if {![dict exists $values early] || ![dict exists $values late]} {
        error "flow: $path holds no early and late latency"
    }
    return $values
}

# Spread of the top's clock at a partition's clock pin, early to late, in ps
# The budget check charges it to an input's setup; it measured up to 20 ps in run B1.
set ::partition_pin_spread 25

# PARTITION_BUDGETS lists MODULE:CONSTRAINTS:VIEWS for each partition
proc apply_partition_budgets {} {
    if {![info exists ::env(PARTITION_BUDGETS)] || $::env(PARTITION_BUDGETS) eq ""} {
        return
    }
    set derates [cell_derates $::env(SDC_FUNC)]
    foreach entry $::env(PARTITION_BUDGETS) {
        lassign [split $entry :] module sdc views
        set cells [get_cells -quiet -filter "ref_name == $module" *]
        if {[llength $cells] == 0} {
            error "flow: no instance of $module for its budgets"
        }
        set first [lindex $cells 0]
        set prefix [get_full_name $first]/
        set pins {}
        foreach pin [get_pins -of_objects $first] {
            lappend pins [string range [get_full_name $pin] [string length $prefix] end] [get_property $pin direction]
        }
        lassign [read_budgets $sdc $pins {}] budgets uncertainty clock_ports
        set period [dict get $uncertainty period]
        if {$period eq "" || [llength $clock_ports] != 1} {
            error "flow: $sdc gives no single clock with a period"
        }
        set clock_port [lindex $clock_ports 0]
        set set_arcs 0
        set no_arc {}
        # A stage without corners reads the slow corner's Liberty alone.
        if {[info exists ::env(TIMING_CORNERS)]} {
            set corners $::env(TIMING_CORNERS)
        } else {
            set corners ss
        }
        foreach corner $corners {
            set latency [partition_latency $views $module $corner]
            set scene [expr {[info exists ::env(TIMING_CORNERS)] ? [list -corner $corner] : {}}]
            foreach {name direction} $pins {
                if {![dict exists $budgets $name]} {
                    continue
                }
                if {$direction eq "input"} {
                    # An input is checked against its budget at the late mean, less the clock
                    # spread at the partition's pin that the budget check charges.
                    if {[dict exists $budgets $name max]} {
                        set check [expr {$period - [dict get $uncertainty setup] - [dict get $latency late] \
                            - [dict get $budgets $name max] - $::partition_pin_spread}]
                        foreach cell $cells {
                            set from [get_pins [get_full_name $cell]/$clock_port]
                            set to [get_pins [get_full_name $cell]/$name]
                            if {[catch {set_annotated_check -setup {*}$scene -from $from -to $to [format %.2f $check]}]} {
                                dict set no_arc [get_full_name $to] 1
                            } else {
                                incr set_arcs
                            }
                        }
                    }
                    continue
                }
                if {$direction ne "output"} {
                    continue
                }
                set arcs {}
                if {[dict exists $budgets $name max]} {
                    set late [expr {($period - [dict get $uncertainty setup] + [dict get $latency early] - [dict get $budgets $name max]) / [dict get $derates late]}]
                    lappend arcs -max $late
                }
                if {[dict exists $budgets $name min]} {
                    set early [expr {([dict get $latency late] + [dict get $uncertainty hold] - [dict get $budgets $name min]) / [dict get $derates early]}]
                    lappend arcs -min $early
                }
                foreach cell $cells {
                    set from [get_pins [get_full_name $cell]/$clock_port]
                    set to [get_pins [get_full_name $cell]/$name]
                    foreach {side value} $arcs {
                        if {[catch {set_annotated_delay -cell $side {*}$scene -from $from -to $to [format %.2f $value]}]} {
                            dict set no_arc [get_full_name $to] 1
                        } else {
                            incr set_arcs
                        }
                    }
                }
            }
        }
        puts "flow: $module timed at its port budgets, $set_arcs arcs set on [llength $cells] instances, [dict size $no_arc] pins without a clock arc"
    }
}

# Procedures of the stages from the clock tree on


# Read the constraints again once the clock tree is built
# Port budgets then count from the mean register arrival, so the parasitics must be estimated or
# read first.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    apply_partition_budgets
}

# Slack of one corner, setup (max) or hold (min)
proc corner_slack {corner side} {
    set scene [sta::find_scene $corner]
    return [sta::format_time [sta::worst_slack_scene $scene $side] 1]
}

proc corner_tns {corner side} {
    set scene [sta::find_scene $corner]
    return [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
}

# Earliest and latest register clock arrival of a corner, derates included
proc corner_latency {corner} {
    utl::teeStringBegin
    report_clock_latency -scenes $corner -digits 1
    set text [utl::teeStringEnd]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
        error "flow: no clock latency at $corner"
    }
    return [list $early $late]
}

# Write the paths and the summary of a stage: slack by corner, clock, area and cell mix
# Hold buffers are counted by the names that repair gives them (holdN).
proc write_stage_report {name} {
    global reports
    set corners $::env(TIMING_CORNERS)

    # Report the worst paths and the limits
    report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/${name}_setup.rpt
    set handle [open $reports/${name}_hold.rpt w]
    close $handle
    foreach corner $corners {
        report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $reports/${name}_hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.rpt

    # Count cells by threshold flavour, and the hold buffers
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set used_area [expr {$used_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set handle [open $reports/${name}_summary.rpt w]
    puts $handle "cells $cells"
    puts $handle [format "cell_area_um2 %.1f" $cell_area]
    puts $handle [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
    dict for {flavour count} $counts {
        puts $handle [format "%svt_pct %.1f" [string tolower $flavour] [expr {100.0 * $count / $cells}]]
    }
    puts $handle "hold_buffers $hold_count"
    puts $handle [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
    foreach corner $corners {
        puts $handle "setup_wns_${corner}_ps [corner_slack $corner max]"
        puts $handle "setup_tns_${corner}_ps [corner_tns $corner max]"
        puts $handle "hold_wns_${corner}_ps [corner_slack $corner min]"
        puts $handle "hold_tns_${corner}_ps [corner_tns $corner min]"
        lassign [corner_latency $corner] early late
        puts $handle "clock_latency_${corner}_ps $early $late"
        puts $handle [format "clock_spread_${corner}_ps %.1f" [expr {$late - $early}]]
    }
    close $handle

    set handle [open $reports/${name}_summary.rpt]
    puts -nonewline [regsub -all -line {^} [read $handle] "flow: $name "]
    close $handle
}

# Violations in a report of the router's checker; no report means none
proc drc_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set handle [open $path]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

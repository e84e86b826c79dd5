# Clock latency and hold repair of the top level

# Clock latency inside a partition at a clock slew, from the max_clock_tree_path of its slow
# corner view, interpolated in the view's table
proc internal_latency {master slew} {
    set libs [expr {[info exists ::env(LIBS_ss)] ? $::env(LIBS_ss) : $::env(MACRO_LIBS)}]
    foreach lib $libs {
        if {![string match *.lib $lib]} {
            continue
        }
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {![regexp "cell \\(\"?$master\"?\\)" $text]} {
            continue
        }
        if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "flow: no max_clock_tree_path in $lib"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            return [lindex $values 0]
        }
        regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
        set index [split $index ,]
        for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    error "flow: no view of $master among $libs"
}

# Repair hold with the kit's delay cells freed for this step alone
# Setup repair would otherwise take them as slow buffers.
proc repair_hold {} {
    set delay_cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $delay_cells
}

# Report the area of the hold repair's cells against all standard cells of the top
proc report_hold_share {stage} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set hold_area 0.0
    set hold_count 0
    set total_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set total_area [expr {$total_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    puts [format "flow: %s hold cells %d, %.1f of %.1f um2 of cell area (%.1f%%)" $stage $hold_count \
        $hold_area $total_area [expr {100.0 * $hold_area / $total_area}]]
}

# Write the routed wire length of every net of the H-tree
proc report_tree_wires {path} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set handle [open $path w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
        puts $handle [format "%-32s %8.2f um" [$net getName] $length]
    }
    close $handle
}

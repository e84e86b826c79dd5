# Procedures shared by the layout stages

source $::env(FLOW_DIR)/partition_budgets.tcl

# Open the database of an earlier stage with its constraints
proc open_stage {name} {
    global results
    puts "flow: reading $results/$name.odb"
    read_db $results/$name.odb
    read_constraints
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Read the constraints and the settings that the database does not keep
# The messages of the constraints are kept, so that a stage can refuse a constraint that
# matches nothing.
proc read_constraints {} {
    global sdc_messages
    utl::teeStringBegin
    read_sdc $::env(SDC_FUNC)
    set sdc_messages [utl::teeStringEnd]
    source $::env(RC_TCL)
    if {$::env(WIRE_RC) ne ""} {
        set_wire_rc -signal {*}$::env(WIRE_RC)
    }
    set_dont_use $::env(LAYOUT_DONT_USE)
    apply_partition_budgets
}

# Write the database of a stage
proc save_stage {name} {
    global results
    write_db $results/$name.odb.tmp
    file rename -force $results/$name.odb.tmp $results/$name.odb
    puts "flow: wrote $results/$name.odb"
}

# Ports of the block that match the patterns, in pattern order and by bit index
proc ports_by_pattern {patterns} {
    set block [ord::get_db_block]
    set result {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                set index 0
                regexp {\[(\d+)\]$} $name -> index
                lappend matched [list $name $index]
            }
        }
        foreach item [lsort -integer -index 1 $matched] {
            set name [lindex $item 0]
            if {[lsearch -exact $result $name] < 0} {
                lappend result $name
            }
        }
    }
    return $result
}

# Spread ports evenly over a stretch of one die edge, the layers taken in turn
# The stretch runs from low to high in um along the edge; an edge too short for two
# tracks between neighbours on one layer is an error.
proc place_edge_pins {ports edge low high layers} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set step [expr {($high - $low) / double($count)}]
    foreach layer $layers {
        set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
        set spacing [expr {$step * [llength $layers]}]
        if {$spacing < 2 * $pitch} {
            error "flow: $count pins over [format %.2f [expr {$high - $low}]] um of the $edge edge leave [format %.3f $spacing] um on $layer"
        }
    }
    set index 0
    foreach name $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Instances whose master matches a pattern
proc insts_of_master {pattern} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend result $inst
        }
    }
    return $result
}

# Fail on any port without a placed pin
proc check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ne "NONE"} {
                set placed 1
            }
        }
        if {!$placed} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing] > 0} {
        error "flow: [llength $missing] ports have no pin, such as [lrange $missing 0 4]"
    }
}

# Fail on constraints that match nothing
proc check_constraints_matched {} {
    global sdc_messages
    set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $sdc_messages]
    if {[llength $unmatched] > 0} {
        error "flow: [llength $unmatched] constraints match nothing, such as [lindex $unmatched 0]"
    }
}

# Fail on endpoints that no constraint times
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -verbose
    set text [utl::teeStringEnd]
    if {[regexp -line {^.*(unconstrained|unclocked|no clock).*$} $text line]} {
        error "flow: $line"
    }
}

# Fail on a macro outside the core, off the grid or on another macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "flow: macro $name is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "flow: macro $name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
            error "flow: macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "flow: macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "flow: [llength $macros] macros placed and legal"
}

# Fail on a supply pin that no net reaches, or a supply net that is not one grid
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "flow: [llength $open] supply pins are unconnected, such as [lrange $open 0 2]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# ECO on the routed partition: slew, load and fan-out repaired on the extracted wires
#
# Repair before routing reads estimated wires. In run R5 two SMEM nets of the fill path, each
# from one buffer to the write data pins of four SRAMs in a column, came out at 329 and 351 ps of
# slew once extracted, against the limit of 320 ps. This stage extracts the routed layout, repairs
# the limits on those parasitics, then hold with a margin of ECO_HOLD_MARGIN, since the repair
# speeds up paths into the SRAMs (one fell from 8.2 to 3.4 ps at FF without it), legalizes the new
# and resized cells around the others, and routes again the nets whose pins changed. A layout
# without a limit violation is saved unchanged.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
open_stage 9_route
set block [ord::get_db_block]

# Count the limit violations in a report of the violators
proc limit_violations {path} {
    set handle [open $path]
    set count [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    return $count
}

# Time the routed wires as the final stage extracts them
proc read_extraction {name} {
    global reports
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $reports/$name.spef
    read_spef $reports/$name.spef
    read_built_constraints
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.rpt
    return [limit_violations $reports/${name}_limits.rpt]
}

# Input ports that meet logic with no buffer or inverter between
# Repair may take out a port's buffer when it rebuilds the cone behind it (three of SMEM's inputs
# in the 8533 grade), and sign-off wants one between every input and the logic.
proc unbuffered_inputs {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

set before_count [read_extraction eco_before]
set unbuffered [unbuffered_inputs]
puts "flow: $before_count limit violations on the extracted routes, [llength $unbuffered] inputs without a buffer"
if {$before_count == 0 && [llength $unbuffered] == 0} {
    save_stage 9_eco
} else {

    # Repair on the extracted wires, keeping every cell that is not touched where it is
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach item $::env(LAYER_ADJUST) {
        lassign [split $item :] layer share
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -start_incremental

    # Put a buffer at each unbuffered input, at its pin
    set dbu [$block getDbUnitsPerMicron]
    foreach bterm $unbuffered {
        set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        puts "flow: buffer $name at input [$bterm getName]"
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(PORT_BUFFER_CELL) -location $location \
            -buffer_name $name -net_name ${name}_net
    }
    repair_design
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Route again every net whose pins changed
    set touched [dict create]
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        if {![dict exists $before $name]} {
            incr added
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name flag} $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "flow: ECO added $added cells and changed others, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $reports/eco_drc.rpt -verbose 1
    set violations [drc_count $reports/eco_drc.rpt]
    if {$violations > 0} {
        error "flow: $violations routing violations after the ECO, see $reports/eco_drc.rpt"
    }
    save_stage 9_eco

    # Fail on any limit still violated on the extracted routes
    set after_count [read_extraction eco_after]
    puts "flow: $after_count limit violations after the ECO"
    if {$after_count > 0} {
        error "flow: $after_count limit violations left after the ECO, see $reports/eco_after_limits.rpt"
    }
}

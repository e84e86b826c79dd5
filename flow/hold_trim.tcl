# Hold cells of the top trimmed on the extracted routes

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
source $::env(FLOW_DIR)/top_clock.tcl
open_stage 9_route
set block [ord::get_db_block]

# Time the routed wires as sign-off extracts them
proc read_extraction {name} {
    global reports
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $reports/$name.spef
    read_spef $reports/$name.spef
    read_built_constraints
}

read_extraction trim_before
write_stage_report trim_before

# Take a delay cell out, its loads back onto its input net
proc remove_delay_cell {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set source [$input getNet]
    set sink [$output getNet]
    foreach iterm [$sink getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $source
        }
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $sink
    return $source
}

# Remove each repair cell whose path keeps the trim margin without it
# Repair before routing read estimated wires and clocks, and left the north strip's input paths
# about 17 ps above its margin once extracted, most of a delay cell on each of 1,067 inputs. A
# cell goes when the worst hold slack through it, less its own delay, still meets the margin at
# both corners; the margin covers flat timing, which reads these paths up to 7 ps worse.
foreach item $::env(LAYER_ADJUST) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set margin $::env(TRIM_HOLD_MARGIN)
set candidates {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
        set output [get_pins [$inst getName]/Y]
        lappend candidates [list [get_property $output slack_min] $inst]
    }
}
set touched [dict create]
set removed 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set name [$inst getName]
    set slack [get_property [get_pins $name/Y] slack_min]
    set delay 0.0
    foreach edge {rise fall} {
        set through [expr {[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
        set delay [expr {max($delay, $through)}]
    }
    if {$slack - $delay < $margin} {
        continue
    }
    set net [remove_delay_cell $inst]
    dict set touched [$net getName] 1
    incr removed
}

# Take the wires off the nets that gained loads; a net of a removed cell is gone
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "flow: trim removed $removed of [llength $candidates] hold cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_trim.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/trim_drc.rpt -verbose 1
set violations [drc_count $reports/trim_drc.rpt]
if {$violations > 0} {
    error "flow: $violations routing violations after the trim, see $reports/trim_drc.rpt"
}

# Give the input paths under the trim margin one more delay cell
# Flat timing reads the paths from the north edge's inputs about 7 ps worse than the top alone,
# so each register that an input port reaches keeps the trim margin, such as the worst of
# them, left at 15.2 ps by the repair before routing.
read_extraction trim_routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set delay_cell [lindex $::env(HOLD_CELLS) 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] >= $margin} {
        continue
    }
    set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path_end eq "" || [get_ports -quiet [get_full_name [[lindex [$path_end points] 0] pin]]] eq ""} {
        continue
    }
    set cell [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$cell getLocation] x y
    set name hold[expr {1000000 + $count}]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    incr count
}
puts "flow: trim gave $count input paths a delay cell"

# Legalize the new cells around the others, which stay where they are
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
puts "flow: trim added $added hold cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_trim_repair.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/trim_drc.rpt -verbose 1
set violations [drc_count $reports/trim_drc.rpt]
if {$violations > 0} {
    error "flow: $violations routing violations after the repair, see $reports/trim_drc.rpt"
}

save_stage 9_trim

# Time the trimmed layout
read_extraction trim
write_stage_report trim
report_hold_share trim

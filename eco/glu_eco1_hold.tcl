# Hold repair of the patched paths on their extracted routes

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
source $::env(FLOW_DIR)/top_clock.tcl
open_stage eco_2_route
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_hold_before.spef
read_spef $reports/eco_hold_before.spef
read_built_constraints

# Endpoints that the patch reaches: every input of the registers on its nets, and the ports
# that its nets drive through their buffers
set handle [open $results/eco_nets.txt]
set net_names [split [string trim [read $handle]] "\n"]
close $handle
set endpoints {}
foreach name $net_names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend endpoints [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach port [get_ports $::env(ECO_OUTPUTS)] {
    lappend endpoints $port
}
set endpoints [lsort -unique $endpoints]
puts "flow: [llength $endpoints] endpoints of the patch"

# Report the hold slack of each, worst corner
proc endpoint_slacks {endpoints} {
    set result {}
    foreach pin $endpoints {
        lappend result [list [get_full_name $pin] [get_property $pin slack_min]]
    }
    return [lsort -real -index 1 $result]
}
foreach item [endpoint_slacks $endpoints] {
    puts [format "flow: before %-50s hold slack %.1f ps" {*}$item]
}

# Give each endpoint under the margin a delay cell at a time, up to the margin
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach item $::env(LAYER_ADJUST) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set margin $::env(HOLD_MARGIN)
set delay_cell [lindex $::env(HOLD_CELLS) 0]
set count 0
for {set round 0} {$round < 6} {incr round} {
    set repaired 0
    foreach pin $endpoints {
        if {[get_property $pin slack_min] >= $margin} {
            continue
        }
        set name [get_full_name $pin]
        if {[get_ports -quiet $name] ne ""} {
            continue
        }
        set cell [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lassign [$cell getLocation] x y
        set buffer hold_eco[expr {1000 + $count}]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_net
        incr count
        incr repaired
    }
    estimate_parasitics -placement
    if {$repaired == 0} {
        break
    }
}
puts "flow: $count delay cells on the patch's endpoints"

# Legalize the new cells around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Route again every net of a new cell
set touched [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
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
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "flow: [dict size $touched] nets routed again"
set handle [open $results/eco_hold_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
global_route -end_incremental -congestion_report_file $reports/congestion_eco_hold.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/eco_hold_drc.rpt -verbose 1
set violations [drc_count $reports/eco_hold_drc.rpt]
if {$violations > 0} {
    error "flow: $violations routing violations after the hold repair, see $reports/eco_hold_drc.rpt"
}
save_stage eco_3_hold

# Time the result on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_hold_after.spef
read_spef $reports/eco_hold_after.spef
read_built_constraints
foreach item [endpoint_slacks $endpoints] {
    puts [format "flow: after %-50s hold slack %.1f ps" {*}$item]
}
write_stage_report eco_hold
report_hold_share eco_hold

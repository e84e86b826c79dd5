# Local clock trees of the top level and repair after them

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
source $::env(FLOW_DIR)/top_clock.tcl
open_stage 7_htree
set block [ord::get_db_block]

# Register clock pins on a net
proc register_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            lappend loads $pin
        }
    }
    return $loads
}

# Find the roots of the local trees
# These are the H-tree's tap nets that reach registers, and every clock port whose net reaches
# registers without an H-tree (the fabric clock in the south strip).
set roots {}
foreach net [get_nets -quiet clk_htree_*] {
    if {[llength [register_loads $net]] > 0} {
        lappend roots [get_full_name $net]
    }
}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [get_nets -quiet -of_objects $port]
        if {$net ne "" && [llength [register_loads $net]] > 0} {
            lappend roots [get_full_name $net]
        }
    }
}
if {[llength $roots] == 0} {
    error "flow: no tap of the H-tree reaches a register"
}
puts "flow: local trees on [join $roots {, }]"
set root_sinks [dict create]
foreach root $roots {
    dict set root_sinks $root [lmap pin [register_loads [get_nets $root]] {get_full_name $pin}]
}

# Build the local trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $roots -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# Read the constraints again so that the port budgets follow the tree
estimate_parasitics -placement
read_built_constraints

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Insertion delay of each partition's registers: its clock pin's arrival and its own tree
set partition_latency {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "CLOCK"} {
            continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $pin] slew_max_rise]
        set inside [internal_latency [[$inst getMaster] getName] $slew]
        set latency [expr {[mean_arrival $pin] + $inside}]
        puts [format "flow: %s registers at %.1f ps, %.1f of them inside" [$inst getName] $latency $inside]
        lappend partition_latency $latency $inside
    }
}
set inside_total [tcl::mathop::+ {*}[lmap {latency inside} $partition_latency {set inside}]]
set latencies [lmap {latency inside} $partition_latency {set latency}]
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# Pad each local tree at its root up to the partitions' insertion delay
# A local tree is shorter than a partition's own, and hold at every partition port depends on
# both arrivals, so delay buffers go in behind each tap until the tree's mean latency comes
# within half a buffer of the partitions' mean.
set pad_cell BUFx4_ASAP7_75t_L
set pad_limit 16
if {$inside_total == 0.0} {
    puts "flow: the partition views carry no clock tree latency, so the local trees are not padded"
} else {
    puts [format "flow: local trees padded towards %.1f ps" $target]
    foreach root $roots {
        if {![string match clk_htree_* $root]} {
            continue
        }
        set sinks [dict get $root_sinks $root]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $root] -filter "direction == output"]]
        unset_dont_touch $driver
        unset_dont_touch [get_nets $root]
        set step 20.0
        set latency [mean_arrival $sinks]
        set before $latency
        for {set count 0} {$count < $pad_limit && $target - $latency > $step / 2.0} {incr count} {
            set location [lrange [[$block findInst [get_full_name $driver]] getLocation] 0 1]
            set location [lmap value $location {expr {$value / 1000.0}}]
            insert_buffer -net $root -buffer_cell $pad_cell -location $location \
                -buffer_name ${root}_pad$count -net_name ${root}_pad$count
            estimate_parasitics -placement
            set last $latency
            set latency [mean_arrival $sinks]
            set step [expr {max(5.0, $latency - $last)}]
        }
        set_dont_touch $driver
        puts [format "flow: %s padded by %d buffers, from %.1f to %.1f ps" $root $count $before $latency]
    }
}

# Drive the pass-through bus on M7
# Each bit runs about 320 um from station 1 in the north strip to station 2 in the south strip,
# over the LOADER column, where only M7 is free of the partitions. Repair strings buffers along
# such a net through the west port strip, which then cannot be routed, so every bit gets one
# strong buffer at station 1 and a repeater in each of the two outer gaps between the LOADERs,
# whose rows hold nothing else. An unbuffered wire of the whole length had 0.9 ns of slew, and
# the middle stretch, up to 190 um with its turns, needs more than a BUFx4f (0.37 ns).
set bus_cell BUFx12f_ASAP7_75t_R
set repeater_cell BUFx4f_ASAP7_75t_R
set middle_cell BUFx8_ASAP7_75t_R
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "glu_loader"} {
        set box [$inst getBBox]
        lappend column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set column [lsort -integer -decreasing -index 1 $column]
if {[llength $column] != 4} {
    error "flow: [llength $column] LOADERs found, four expected"
}
set column_west [lindex $column 0 0]
set column_east [lindex $column 0 2]
set repeater_rows [list [expr {([lindex $column 0 1] + [lindex $column 1 3]) / 2}] \
    [expr {([lindex $column 2 1] + [lindex $column 3 3]) / 2}]]
set bus_buffers {}
set bus_bits {}
foreach inst [$block getInsts] {
    if {![regexp {^tex_south_q\\?\[(\d+)} [$inst getName] -> bit]} {
        continue
    }
    set load [$inst findITerm D]
    set inverters {}
    set iterm $load
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "flow: tex_south_q\[$bit\] has an undriven input"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend bus_buffers [$cell getName]
        } elseif {[regexp {^(CK)?INV} $master]} {
            lappend inverters $cell
            set load [$cell findITerm A]
        } else {
            break
        }
        set iterm [$cell findITerm A]
    }
    if {![regexp "^tex_north_q\\\\?\\\[$bit\\\\?\\\]" [$cell getName]]} {
        error "flow: tex_south_q\[$bit\] is driven from [$cell getName], not from station 1"
    }
    dict set bus_bits $bit [list north $cell south $inst load $load inverters $inverters]
}
if {[dict size $bus_bits] == 0} {
    error "flow: no bit of the pass-through bus found"
}
if {[llength $bus_buffers] > 0} {
    remove_buffers {*}$bus_buffers
}
set bus_nets {}
set bus_cells {}
dict for {bit info} $bus_bits {
    lassign [lrange [[dict get $info south] getLocation] 0 1] south_x south_y
    foreach inverter [dict get $info inverters] {
        $inverter setLocation $south_x $south_y
    }
    set north [dict get $info north]
    lassign [lrange [$north getLocation] 0 1] north_x north_y
    set load [dict get $info load]
    set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]

    # Insert from the load back to station 1: the lower repeater, the upper one, the driver
    set x [expr {min(max(($north_x + $south_x) / 2, $column_west + $dbu), $column_east - $dbu)}]
    set stages [list [list lower $repeater_cell $x [lindex $repeater_rows 1]] \
        [list upper $middle_cell $x [lindex $repeater_rows 0]] [list drive $bus_cell $north_x $north_y]]
    foreach stage $stages {
        lassign $stage name cell stage_x stage_y
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pin \
            -location [list [expr {$stage_x / double($dbu)}] [expr {$stage_y / double($dbu)}]] \
            -buffer_name tex_${name}_$bit -net_name tex_${name}_$bit]
        lappend bus_nets [get_full_name [get_nets -of_objects $load_pin]]
        lappend bus_cells $buffer
        set load_pin [get_pins [get_full_name $buffer]/A]
    }
}
set_dont_touch $bus_cells
set_dont_touch [get_nets $bus_nets]
set_net_routing -layers M7 [get_nets $bus_nets]
puts "flow: [dict size $bus_bits] bits of the pass-through bus driven by $bus_cell and repeated by $middle_cell and $repeater_cell, [llength $bus_buffers] buffers removed"
estimate_parasitics -placement

# Repair limits, setup and hold, then legalize
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement
report_hold_share cts

save_stage 8_cts
estimate_parasitics -placement
write_stage_report cts

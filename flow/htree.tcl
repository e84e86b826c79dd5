# Core clock H-tree of the top level

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
open_stage 6_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
file mkdir $reports

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Place a buffer centred on a point and wire it from one net to a new one
# The new net takes the buffer's name with _out, since Verilog keeps nets and cells in one name space.
proc add_buffer {name master x y input} {
    set cell [[ord::get_db] findMaster $master]
    set width [expr {[$cell getWidth] / double($::dbu)}]
    set height [expr {[$cell getHeight] / double($::dbu)}]
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [um [expr {$x - $width / 2.0}]] [um [expr {$y - $height / 2.0}]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    foreach mterm [$cell getMTerms] {
        set iterm [$inst getITerm $mterm]
        switch [$mterm getIoType] {
            INPUT  { $iterm connect $input }
            OUTPUT { $iterm connect $output }
        }
    }
    lappend ::tree_insts $inst
    lappend ::tree_nets $output
    dict set ::tree_points $name [list $x $y]
    return $output
}

# Place a stack of buffers, one row apart, centred on a point, all driven from one net
proc add_branch_point {names master x y input} {
    set outputs {}
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        set offset [expr {($i - ($count - 1) / 2.0) * 2.0 * $::row_height}]
        lappend outputs [add_buffer [lindex $names $i] $master $x [expr {$y + $offset}] $input]
    }
    return $outputs
}

# Move a set of pins from their net to another
proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc point_of {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the partitions, their clock pins and their root clock gates
# A partition's clock pin is the pin that its Liberty model marks as a clock, and its root
# clock gate is the cell that drives that pin.
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}
                || ![get_property [lindex [get_lib_pins $master/$pin] 0] is_clock]} {
            continue
        }
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![[$gate getMaster] isSequential]} {
            error "flow: the clock pin of [$inst getName] is driven by [$gate getName], not by a clock gate"
        }
        dict set partitions [$inst getName] [list inst $inst pin $iterm gate $gate master $master]
    }
}
set loaders [lsort -dictionary [lsearch -all -inline -regexp [dict keys $partitions] {loader}]]
set smem [lsearch -inline -regexp [dict keys $partitions] {smem}]
if {[llength $loaders] != 4 || $smem eq ""} {
    error "flow: expected four LOADER partitions and one SMEM, found [dict keys $partitions]"
}

# Find the clock port that feeds the gates
set first_gate [dict get $partitions $smem gate]
set clock_net [[$first_gate findITerm CLK] getNet]
set clock_bterm [lindex [$clock_net getBTerms] 0]
if {$clock_bterm eq ""} {
    error "flow: the root clock gates are not fed from a port"
}
set clock_box [$clock_bterm getBBox]
set entry_point [list [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}] [expr {[$clock_box yMax] / double($dbu)}]]
puts "flow: clock port [$clock_bterm getName] at [format {%.2f %.2f} {*}$entry_point], net [$clock_net getName] with [llength [$clock_net getITerms]] pins"

# Sort the LOADERs from north to south by their clock pins
set loaders [lsort -real -decreasing -command {apply {{a b} {
    set ya [lindex [point_of [dict get $::partitions $a pin]] 1]
    set yb [lindex [point_of [dict get $::partitions $b pin]] 1]
    expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
}}} $loaders]

# Channel between the LOADER column and SMEM
set column_east 0
set column_north 0
set column_south 1e9
foreach name $loaders {
    set box [[dict get $partitions $name inst] getBBox]
    set column_east [expr {max($column_east, [$box xMax] / double($dbu))}]
    set column_north [expr {max($column_north, [$box yMax] / double($dbu))}]
    set column_south [expr {min($column_south, [$box yMin] / double($dbu))}]
}
set smem_west [expr {[[[dict get $partitions $smem inst] getBBox] xMin] / double($dbu)}]
set channel_x [expr {($column_east + $smem_west) / 2.0}]
puts [format "flow: channel from %.2f to %.2f um, trunk at x = %.2f um" $column_east $smem_west $channel_x]

# Compute the taps, the pair midpoints and the root
# Every LOADER tap lies in the channel at the height of its clock pin. The root is the midpoint
# of the four taps and each pair splits at its own midpoint, so the two levels of wire have
# one length each.
set tap_y {}
foreach name $loaders {
    lappend tap_y [lindex [point_of [dict get $partitions $name pin]] 1]
}
lassign $tap_y tap0 tap1 tap2 tap3
set root_y [expr {($tap0 + $tap1 + $tap2 + $tap3) / 4.0}]
set north_y [expr {($tap0 + $tap1) / 2.0}]
set south_y [expr {($tap2 + $tap3) / 2.0}]
set smem_pin [point_of [dict get $partitions $smem pin]]
set level1_length [expr {max($north_y - $root_y, $root_y - $south_y)}]
set level2_length [expr {max($tap0 - $north_y, $north_y - $tap1, $tap2 - $south_y, $south_y - $tap3)}]
puts [format "flow: root at %.2f um, pairs split at %.2f and %.2f um, wires of %.1f and %.1f um" \
    $root_y $north_y $south_y $level1_length $level2_length]

# Put SMEM's branch point and tap at the same distances from the root as the LOADERs'
# SMEM's clock pin lies level with the root, so no route of Manhattan length gives its branch
# the two wire lengths. Its branch point takes the level of the south pair instead, its root
# gate stands one level-two wire north of that on the SMEM side of the channel, and the gated
# clock runs on from there up to the pin.
set smem_split_y [expr {$root_y - $level1_length}]
set smem_tap_y [expr {$smem_split_y + $level2_length}]
set tap_heights [dict create]
foreach name $loaders {
    dict set tap_heights $name [lindex [point_of [dict get $partitions $name pin]] 1]
}
dict set tap_heights $smem $smem_tap_y
puts [format "flow: SMEM branch point at %.2f um, tap at %.2f um, gated clock of %.1f um to its pin" \
    $smem_split_y $smem_tap_y [expr {abs([lindex $smem_pin 1] - $smem_tap_y)}]]

# Group the top's own core flops by region
# Flops above and below the LOADER column form the north and south strip groups, and every
# other flop in the channel joins the tap nearest to it in height.
set groups [dict create north {} south {}]
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set gate_pin 0
    dict for {name info} $partitions {
        if {$inst eq [dict get $info gate]} {
            set gate_pin 1
        }
    }
    if {$gate_pin} {
        continue
    }
    lassign [point_of $iterm] x y
    if {$y > $column_north} {
        set group north
    } elseif {$y < $column_south} {
        set group south
    } else {
        set group [lindex $loaders 0]
        set best 1e9
        foreach name [concat $loaders $smem] {
            set distance [expr {abs($y - [dict get $tap_heights $name])}]
            if {$distance < $best} {
                set best $distance
                set group $name
            }
        }
    }
    dict lappend groups $group $iterm
    lappend sinks $iterm
}
dict for {group members} $groups {
    puts "flow: [llength $members] flops in the $group group"
}

# Cells of the tree
# Low-threshold buffers keep the insertion delay short; the tap buffers of the local trees are
# smaller, since the tree builder sizes what lies behind them.
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx6f_ASAP7_75t_L
set feed_cell BUFx12f_ASAP7_75t_L
set tree_insts {}
set tree_nets {}
set tree_points [dict create]

# Take every sink off the port's net, which then feeds only the entry buffer
move_pins $sinks [odb::dbNet_create $block clk_htree_unused]
foreach name [concat $loaders $smem] {
    set gate [dict get $partitions $name gate]
    [$gate findITerm CLK] disconnect
}

# Build the trunk from the clock entry up the channel to the root
set entry_y [expr {[lindex $entry_point 1] + 2.0 * $row_height}]
set trunk [add_buffer clk_htree_entry $trunk_cell $channel_x $entry_y $clock_net]

# Split at the root towards both LOADER pairs and SMEM
lassign [add_branch_point {clk_htree_root_north clk_htree_root_south clk_htree_root_smem} \
    $branch_cell $channel_x $root_y $trunk] level1_north level1_south level1_smem

# Split at the pair midpoints towards the LOADER taps and at SMEM's branch point
set short [lmap name [concat $loaders $smem] {regsub {^u_} $name ""}]
lassign [add_branch_point [lmap name [lrange $short 0 1] {string cat clk_htree_pair_ $name}] \
    $branch_cell $channel_x $north_y $level1_north] net0 net1
lassign [add_branch_point [lmap name [lrange $short 2 3] {string cat clk_htree_pair_ $name}] \
    $branch_cell $channel_x $south_y $level1_south] net2 net3
set smem_split_x [expr {$channel_x + 1.5}]
set net_smem [add_buffer clk_htree_pair_[lindex $short 4] $branch_cell $smem_split_x $smem_split_y $level1_smem]
set level2 [dict create]
foreach name [concat $loaders $smem] net [list $net0 $net1 $net2 $net3 $net_smem] {
    dict set level2 $name $net
}

# Put each root clock gate at its tap, on the tap net
# A LOADER's gate stands just inside the channel at its clock pin, so that its output wire to
# the partition is a few microns long and the same for every LOADER.
set taps [dict create]
set gate_gap 1.0
foreach name [concat $loaders $smem] {
    set gate [dict get $partitions $name gate]
    lassign [point_of [dict get $partitions $name pin]] pin_x pin_y
    set pin_y [dict get $tap_heights $name]
    set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$gate getMaster] getHeight] / double($dbu)}]
    if {$name eq $smem} {
        set gate_x [expr {$pin_x - $gate_gap - $width}]
    } else {
        set gate_x [expr {$pin_x + $gate_gap}]
    }
    $gate setLocation [um $gate_x] [um [expr {$pin_y - $height / 2.0}]]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [dict get $level2 $name]
    lappend tree_insts $gate
    dict set taps $name [list [expr {$gate_x + $width / 2.0}] $pin_y]
}

# Put a tap buffer for each group of own flops beside its tap
# Strip groups get a feed along the channel and the strip to a buffer at their centre, on M7 and
# M6, from which the tree builder starts their local tree.
set tap_nets {}
dict for {group members} $groups {
    if {[llength $members] == 0} {
        continue
    }
    if {$group eq "north"} {
        set tap [lindex $loaders 0]
    } elseif {$group eq "south"} {
        set tap [lindex $loaders 3]
    } else {
        set tap $group
    }
    lassign [dict get $taps $tap] x y
    set side [expr {$tap eq $smem ? -1.0 : 1.0}]
    set offset [expr {$group in {north south} ? 4.0 : 2.0}]
    set name [regsub {^u_} $group ""]
    set net [add_buffer clk_htree_tap_$name $tap_cell [expr {$x + $side * $offset}] $y [dict get $level2 $tap]]
    if {$group in {north south}} {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $members {
            lassign [point_of $iterm] px py
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set net [add_buffer clk_htree_feed_$name $feed_cell $centre_x $centre_y $net]
    }
    move_pins $members $net
    lappend tap_nets [$net getName]
}
odb::dbNet_destroy [$block findNet clk_htree_unused]

# Size each root clock gate so that the partitions' registers are clocked together
# A partition's registers see the arrival at its clock pin plus the latency of its own tree,
# which its view gives for the pin's slew. The slowest partition takes its fastest gate, and
# every other partition the gate that comes nearest to that.
set gate_cells {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_latency {name} {
    set pin [get_pins [dict get $::partitions $name inst_name]/[dict get $::partitions $name pin_name]]
    set slew [get_property $pin slew_max_rise]
    return [expr {[get_property $pin arrival_max_rise] + [internal_latency [dict get $::partitions $name master] $slew]}]
}
dict for {name info} $partitions {
    dict set partitions $name inst_name $name
    dict set partitions $name pin_name [[[dict get $info pin] getMTerm] getName]
}
set choices [dict create]
set slowest -1e9
dict for {name info} $partitions {
    set gate [get_cells [[dict get $info gate] getName]]
    set fastest 1e9
    foreach cell $gate_cells {
        replace_cell $gate $cell
        set latency [register_latency $name]
        dict set choices $name $cell $latency
        set fastest [expr {min($fastest, $latency)}]
    }
    set slowest [expr {max($slowest, $fastest)}]
}
dict for {name info} $partitions {
    set best ""
    dict for {cell latency} [dict get $choices $name] {
        if {$best eq "" || abs($latency - $slowest) < abs([dict get $choices $name $best] - $slowest)} {
            set best $cell
        }
    }
    replace_cell [get_cells [[dict get $info gate] getName]] $best
    puts [format "flow: %s gated by %s, registers at %.1f ps" $name $best [dict get $choices $name $best]]
}

# Legalize the tree's cells next to their points and hold them there
global_connect
detailed_placement
foreach inst $tree_insts {
    $inst setPlacementStatus FIRM
}
check_placement

# Keep the tree as built
# Repairs resize and rebuffer cells put in by hand unless they are held.
foreach inst $tree_insts {
    set_dont_touch [get_cells [$inst getName]]
}
set trunk_nets [concat [$clock_net getName] [lmap net $tree_nets {
    if {[lsearch -exact $tap_nets [$net getName]] >= 0} continue
    $net getName
}]]
set smem_gated [[[dict get $partitions $smem pin] getNet] getName]
lappend trunk_nets $smem_gated
foreach name $trunk_nets {
    set_dont_touch [get_nets $name]
}

# Route the tree and SMEM's gated clock at double width and spacing on M7, and on M6 where it turns
create_ndr -name clock_double -width *2 -spacing *2
foreach name $trunk_nets {
    assign_ndr -ndr clock_double -net $name
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# Write the tree's nets, taps and planned wire lengths
set handle [open $reports/htree.rpt w]
puts $handle [format "entry %.2f %.2f" {*}$entry_point]
puts $handle [format "channel_x %.2f" $channel_x]
puts $handle [format "root_y %.2f" $root_y]
puts $handle [format "level1_um %.2f" $level1_length]
puts $handle [format "level2_um %.2f" $level2_length]
foreach inst $tree_insts {
    set box [$inst getBBox]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [[$iterm getNet] getName]
        }
    }
    puts $handle [format "cell %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $output]
}
foreach name $trunk_nets {
    puts $handle "trunk_net $name"
}
foreach name $tap_nets {
    puts $handle "tap_net $name"
}
dict for {name info} $partitions {
    puts $handle "gate $name [[dict get $info gate] getName]"
}
close $handle

save_stage 7_htree

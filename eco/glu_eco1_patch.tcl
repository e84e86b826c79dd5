# Functional patch of the routed top

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
puts "flow: reading $::env(ECO_START)"
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# Record every cell of 1.0 with its master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take out the fill, which finish puts back around the new cells
remove_fillers

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "flow: no master $name"
    }
    return $master
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "flow: no instance $name in the layout"
    }
    return $inst
}

# Remove the cells that only the replaced cones used
# Every net that loses or gains a pin is routed again.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}
foreach name $patch_removed {
    set inst [find_inst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        } else {
            touch $net
        }
    }
}
puts "flow: removed [llength $patch_removed] cells of the old cones"

# Add the new registers as scan flops
set scan_twins [dict create]
foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] plain scan
    dict set scan_twins $plain $scan
}
set added {}
foreach entry $patch_register_cells {
    lassign $entry name master
    regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> base flavour
    set twin [dict get $scan_twins $base]_ASAP7_75t_$flavour
    set inst [odb::dbInst_create $block [find_master $twin] $name]
    lappend added $inst
}

# Net of the layout that a leaf of the patch names
set new_nets [dict create]
set net_count 0
proc patch_net {kind args} {
    global block new_nets net_count
    switch $kind {
        new {
            set key [lindex $args 0]
            if {![dict exists $new_nets $key]} {
                set net [odb::dbNet_create $block "eco_net_$net_count"]
                incr net_count
                dict set new_nets $key $net
            }
            return [dict get $new_nets $key]
        }
        register {
            lassign $args name pin
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_net_$net_count"]
                incr net_count
                $iterm connect $net
            }
            return $net
        }
        port {
            return [port_input_net [lindex $args 0]]
        }
        const {
            set value [lindex $args 0]
            set key "const$value"
            if {![dict exists $new_nets $key]} {
                set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                set tie [odb::dbInst_create $block [find_master $master] "eco_tie$value"]
                lappend ::added $tie
                set net [odb::dbNet_create $block "eco_net_$net_count"]
                incr net_count
                [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
                dict set new_nets $key $net
            }
            return [dict get $new_nets $key]
        }
    }
}

# Buffered net of an input port, with a new input buffer where the port had no load
proc port_input_net {name} {
    global block added
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "flow: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $loads] != 0} {
        error "flow: port $name feeds [llength $loads] pins and no single input buffer"
    }
    regsub -all {[^A-Za-z0-9]+} $name _ suffix
    set buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] "eco_input_[string trimright $suffix _]"]
    lappend added $buffer
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "eco_net_$::net_count"]
    incr ::net_count
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "flow: input buffer [$buffer getName] for $name"
    return $output
}

# Add the cells of the new cones
foreach entry $patch_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [find_master $master] $name]
    lappend added $inst
    foreach connection $connections {
        set pin [lindex $connection 0]
        set net [patch_net {*}[lrange $connection 1 end]]
        [$inst findITerm $pin] connect $net
    }
}

# Move the endpoints onto the new cones
foreach entry $patch_moves {
    set name [lindex $entry 0]
    set pin [lindex $entry 1]
    set iterm [[find_inst $name] findITerm $pin]
    set net [patch_net {*}[lrange $entry 2 end]]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}
puts "flow: added [llength $added] cells, [llength $patch_moves] endpoints moved"

# Start each new cell at the mean place of the placed cells it connects to
set placed_insts [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed_insts [$inst getName] 1
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        if {[string match eco_input_* [$inst getName]] || ([dict exists $placed_insts [$inst getName]] && $round == 0)} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [dict exists $placed_insts [$other_inst getName]]} {
                    lassign [$other_inst getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed_insts [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {![$inst isPlaced]} {
        error "flow: no place for [$inst getName]"
    }
}

# Clock the new registers from the fabric clock's leaf net of the nearest register
set fabric_flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [string match $::env(ECO_CLOCK_LEAVES) [[$clock_pin getNet] getName]]} {
        lappend fabric_flops $inst
    }
}
set reference [find_inst $::env(ECO_SCAN_ENABLE_FROM)]
foreach name $patch_registers {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other $fabric_flops {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
    puts "flow: $name on [$leaf getName], beside [$best getName]"
}

# Restitch the fabric chain through the new registers at its end
# The chain's last register drives the scan output through its output buffers; the new
# registers go between them, in the order of the patch.
set handle [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trim [read $handle]] "\n"]
close $handle
set report [open $reports/scan_chains.rpt w]
foreach line $chain_lines {
    if {[lindex $line 1] ne $::env(ECO_CHAIN_CLOCK)} {
        puts $report $line
        continue
    }
    lassign $line index clock count first last
    set last_inst [find_inst [string map {\\ ""} $last]]
    set last_net [[$last_inst findITerm QN] getNet]
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]

    # Walk back from the port through the buffers that serve the scan output alone; the chain
    # is cut at the first net that also feeds other logic, or at the register itself.
    set sink ""
    set net $port_net
    while {1} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq ""} {
            error "flow: no driver on [$net getName] toward scan_out\[$index\]"
        }
        if {[$driver getInst] eq $last_inst || ($sink ne "" && $loads > 1)} {
            break
        }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "flow: scan_out\[$index\] is not buffered from [$last_inst getName]"
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    set last_net $net
    puts "flow: chain $index taken from [$net getName] at [[$sink getInst] getName]"
    set net $last_net
    foreach name $patch_registers {
        set inst [find_inst $name]
        [$inst findITerm SI] connect $net
        set net [patch_net register $name QN]
    }
    touch [$sink getNet]
    $sink disconnect
    $sink connect $net
    set new_last [lindex $patch_registers end]
    puts $report "$index $clock [expr {$count + [llength $patch_registers]}] $first [string map {\[ \\\[ \] \\\]} $new_last]"
    puts "flow: chain $index on $clock, [expr {$count + [llength $patch_registers]}] flops, ends on $new_last"
}
close $report

# Legalize the new cells around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst $locked {
    if {[dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "flow: $moved cells of 1.0 moved"
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "flow: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect

# List the nets to route again: those of every new cell and those that lost a pin
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set handle [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle
puts "flow: [dict size $touched] nets to route again"

# Time the patch on estimated wires
estimate_parasitics -placement
read_built_constraints
write_stage_report eco_patch
save_stage eco_1_patch

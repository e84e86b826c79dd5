# Routing of the top level

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
source $::env(FLOW_DIR)/top_clock.tcl
open_stage 8_cts
set_wire_rc -clock -layers {M6 M5}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Keep vias off the partitions' edges
# The partitions' abstracts block M1 to M6 up to their edges, with pins on M4 and M6 on
# every other track. A via just outside an edge leaves an M4 or M6 line end within the
# end-of-line space of that blockage, so the top's cuts stay 0.15 um clear of every edge and
# its wires reach the pins straight along their layers.
set edge_keepout [expr {round(0.15 * $dbu)}]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
foreach inst $partitions {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach layer {V3 V4 V5 V6} {
        set cut [$tech findLayer $layer]
        odb::dbObstruction_create $block $cut [expr {$x1 - $edge_keepout}] $y1 $x1 $y2
        odb::dbObstruction_create $block $cut $x2 $y1 [expr {$x2 + $edge_keepout}] $y2
        odb::dbObstruction_create $block $cut $x1 [expr {$y1 - $edge_keepout}] $x2 $y1
        odb::dbObstruction_create $block $cut $x1 $y2 $x2 [expr {$y2 + $edge_keepout}]
    }
}
puts "flow: cuts kept [expr {$edge_keepout / double($dbu)}] um off the edges of [llength $partitions] partitions"

# Cut the top's M6 supply straps back from the partitions' pin edges
# The straps ended 0.13 um before an edge, so the pins on the tracks beside a strap end had no
# room for a wire. They now end 1 um before it, and the vias in the part cut away go with it,
# as do supply shapes wholly inside that margin.
set strap_gap [expr {round(1.0 * $dbu)}]
set m6 [$tech findLayer M6]

proc touches_layer {sbox layer} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
}

set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set low [$sbox xMin]
            set high [$sbox xMax]
            set remove 0
            foreach inst $partitions {
                set box [$inst getBBox]
                if {[$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} {
                    continue
                }
                set west [expr {[$box xMin] - $strap_gap}]
                set east [expr {[$box xMax] + $strap_gap}]
                if {([$sbox xMin] >= $west && [$sbox xMax] <= [$box xMin])
                        || ([$sbox xMin] >= [$box xMax] && [$sbox xMax] <= $east)} {
                    set remove 1
                } elseif {[$sbox isVia]} {
                    if {[touches_layer $sbox $m6] && (([$sbox xMax] > $west && [$sbox xMin] < [$box xMin])
                            || ([$sbox xMax] > [$box xMax] && [$sbox xMin] < $east))} {
                        set remove 1
                    }
                } elseif {[$sbox getTechLayer] eq $m6} {
                    if {$high > $west && $high <= [$box xMin]} {
                        set high $west
                    }
                    if {$low >= [$box xMax] && $low < $east} {
                        set low $east
                    }
                }
            }
            if {!$remove && $low == [$sbox xMin] && $high == [$sbox xMax]} {
                continue
            }
            if {!$remove} {
                odb::dbSBox_create $swire $m6 $low [$sbox yMin] $high [$sbox yMax] [$sbox getWireShapeType]
            }
            odb::dbSBox_destroy $sbox
            incr trimmed
        }
    }
}
puts "flow: $trimmed supply shapes cut back from partition edges"
check_power_grid -net VDD
check_power_grid -net VSS

# Hold back routing capacity on each layer
foreach item $::env(LAYER_ADJUST) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# Route globally, failing on any overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_built_constraints
write_stage_report global_route_first

# Repair on the global routes and legalize
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
report_hold_share global_route
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement

# Route in detail, the H-tree first
# The H-tree's nets are the clock nets that carry the double-width rule.
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend tree_nets [$net getName]
    }
}
puts "flow: [llength $tree_nets] H-tree nets routed first"
detailed_route -output_drc $reports/route_drc.rpt -first_nets $tree_nets -verbose 1

# Route again from the wires left, while violations remain
# The router stops after one round where the first pass leaves very many crossings, and a
# further call goes on from its wires.
set violations [drc_count $reports/route_drc.rpt]
for {set call 1} {$call <= 3 && $violations > 0} {incr call} {
    puts "flow: $violations routing violations, routing again"
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set violations [drc_count $reports/route_drc.rpt]
}
if {$violations > 0} {
    error "flow: $violations routing violations left, see $reports/route_drc.rpt"
}
check_wiring
report_tree_wires $reports/htree_wires.rpt

save_stage 9_route

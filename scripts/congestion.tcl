# Global-route congestion of a level

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(CONGESTION_STAGE)
set_wire_rc -clock -layers {M6 M5}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Drop the detailed wires of a routed stage, so that only the global route counts
set stripped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
if {$stripped > 0} {
    puts "congestion: detailed wires of $stripped nets dropped"
}

# Set the flow's layers and capacity adjustments
set clock_layers {}
if {$::env(ROUTE_CLOCK_LAYERS) ne ""} {
    set clock_layers [list -clock $::env(ROUTE_CLOCK_LAYERS)]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) {*}$clock_layers
foreach item $::env(LAYER_ADJUST) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# Read the usage of every gcell and routing layer after a route
# The grid counts the tracks that blockages and the adjustments take as used, so a first route
# that skips every net gives those alone, and the full route after it adds the wires.
proc read_grid {kind} {
    global grid layers grid_values
    set grid [[ord::get_db_block] getGCellGrid]
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set layers {}
    set total 0.0
    for {set level $low} {$level <= $high} {incr level} {
        set layer [$tech findRoutingLayer $level]
        lappend layers $layer
        set values {}
        for {set y 0} {$y < $rows} {incr y} {
            set row {}
            for {set x 0} {$x < $columns} {incr x} {
                lappend row [format %g [$grid get$kind $layer $x $y]]
            }
            lappend values $row
            set total [expr {$total + [tcl::mathop::+ {*}$row]}]
        }
        set grid_values($kind,[$layer getName]) $values
    }
    return $total
}

# Route without nets, then with every net as the flow does
# A route keeps the fanout limit of the one before it, so the second sets one that no net reaches.
global_route -skip_large_fanout_nets 0 -allow_congestion
read_grid Usage
foreach layer $layers {
    set grid_values(Blocked,[$layer getName]) $grid_values(Usage,[$layer getName])
}
global_route -skip_large_fanout_nets 100000000 -allow_congestion -verbose
set capacity [read_grid Capacity]
set usage [read_grid Usage]
puts [format "congestion: %.0f tracks used of %.0f" $usage $capacity]

# Write the grid, then for each layer its capacity, blocked and used tracks
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $::env(CONGESTION_DATA) w]
puts $handle "level $::env(LEVEL)"
puts $handle "stage $::env(CONGESTION_STAGE)"
puts $handle "dbu $dbu"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "adjust $::env(LAYER_ADJUST)"
puts $handle "x [$grid getGridX]"
puts $handle "y [$grid getGridY]"
foreach layer $layers {
    set name [$layer getName]
    puts $handle "layer $name [$layer getDirection]"
    foreach kind {Capacity Blocked Usage} {
        puts $handle [string tolower $kind]
        puts $handle [join $grid_values($kind,$name) "\n"]
    }
}
close $handle

# Refuse an empty map
if {$usage == 0.0 || $capacity == 0.0} {
    error "congestion: the global route left an empty gcell grid"
}
puts "congestion: [llength [$grid getGridX]] x [llength [$grid getGridY]] gcells written to $::env(CONGESTION_DATA)"

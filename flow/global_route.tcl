# Global route

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
open_stage 7_cts
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layers {M6 M5}

# Hold back routing capacity by layer
foreach item $::env(LAYER_ADJUST) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}

# Route and look at the congestion before repair
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_built_constraints
write_stage_report global_route_first

# Check antennas on the routes
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# Repair on the routed wires and legalize
# The first route's congestion markers are dropped, because an incremental route that ends with
# no overflow stores none and its report would repeat the first route's.
file delete -force $reports/congestion_repaired.rpt
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $first_markers
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement

# Fail on any gcell edge left over its capacity
set overflow 0
if {[file exists $reports/congestion_repaired.rpt]} {
    set handle [open $reports/congestion_repaired.rpt]
    set overflow [regexp -all {violation type} [read $handle]]
    close $handle
}
if {$overflow > 0} {
    error "flow: $overflow gcell edges overflow after repair, see $reports/congestion_repaired.rpt"
}

save_stage 8_global_route
estimate_parasitics -global_routing
write_stage_report global_route

# Detailed route

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
open_stage 8_global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# Route only a layout that nearly meets setup on its global routes
estimate_parasitics -global_routing
read_built_constraints
set slack [corner_slack [lindex $::env(TIMING_CORNERS) 0] max]
if {$slack < -$::env(ROUTE_SLACK_LIMIT)} {
    error "flow: setup slack $slack ps on the global routes; repair before detailed routing"
}

# Route in detail on the partition's layers
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1
puts "flow: [drc_count $reports/route_drc.rpt] routing violations"

save_stage 9_route

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_built_constraints
write_stage_report route

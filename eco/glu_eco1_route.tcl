# Incremental routing of the nets that the patch touched

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
open_stage $::env(ECO_FROM)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Read the nets to route again
set handle [open $results/$::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

# Take their wires out inside the incremental window, so that the router sees them changed
foreach item $::env(LAYER_ADJUST) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set count 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "flow: no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr count
}
puts "flow: $count nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_$::env(ECO_STAGE).rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/$::env(ECO_STAGE)_drc.rpt -verbose 1
set violations [drc_count $reports/$::env(ECO_STAGE)_drc.rpt]
puts "flow: $violations routing violations"
if {$violations > 0} {
    error "flow: $violations routing violations after the ECO route, see $reports/$::env(ECO_STAGE)_drc.rpt"
}
save_stage $::env(ECO_STAGE)

# Time the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$::env(ECO_STAGE).spef
read_spef $reports/$::env(ECO_STAGE).spef
read_built_constraints
write_stage_report $::env(ECO_STAGE)

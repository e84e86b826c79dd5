# Clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
open_stage 6_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# Estimate clock wires on M5 and M6, where the tree's upper levels are routed
set_wire_rc -clock -layers {M6 M5}

# Build one tree from the clock pin
# SRAM clock pins stay on the register tree: each gets a leaf of its own, balanced with the
# registers, so that the SRAM inputs see the same clock as the registers that drive them.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW)

# Time the tree with the port budgets from the mean register arrival
estimate_parasitics -placement
read_built_constraints

# Check that every SRAM is clocked within the registers' spread
set register_latency [corner_latency ss]
foreach inst [insts_of_master fakeram*] {
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < [lindex $register_latency 0] - 10 || $arrival > [lindex $register_latency 1] + 10} {
        error "flow: SRAM [$inst getName] is clocked at $arrival ps, outside the registers' $register_latency ps"
    }
}

# Repair slew and load, setup at the slow corner, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

save_stage 7_cts
estimate_parasitics -placement
write_stage_report cts

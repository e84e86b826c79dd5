# Placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 5_scan_stitch

# Buffer the ports
buffer_ports

# Place again from the start, driven by timing, now that the chains are stitched
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Repair slew, load and fan-out, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Write the database, its DEF and its netlist without taps
save_stage 6_place
write_def $results/6_place.def
write_verilog -remove_cells $::env(TAP_CELL) $results/6_place.v

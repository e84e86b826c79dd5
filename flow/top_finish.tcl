# Final layout of the top level: fill, database, netlist and parasitics

source $::env(FLOW_DIR)/setup.tcl
open_stage 9_route
set final $results/final
file mkdir $final

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database, its DEF and its netlist before extraction
save_stage 10_final
write_def $final/glu.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final/glu.v

# Extract and time every corner on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/glu.spef
read_built_constraints
write_stage_report final

# Final layout

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/backend_util.tcl
open_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "9_route"}]
set final_dir $results/final
file mkdir $final_dir

# Fill the rows and connect the fill's supply pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database, its DEF and the netlist before extraction, which drops the router's patches
save_stage 10_final
write_def $final_dir/$level.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final_dir/$level.v
write_verilog -include_pwr_gnd -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final_dir/${level}_pg.v

# Count routing violations and antennas
file delete -force $reports/final_drc.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations [drc_count $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/antenna_final.rpt]
puts "flow: final $violations routing violations, $antennas antenna violations"

# Extract, write the parasitics and time the final layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef
read_built_constraints
write_stage_report final
set handle [open $reports/final_summary.rpt a]
puts $handle "routing_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle

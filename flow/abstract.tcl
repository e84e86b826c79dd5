# Abstract and timing model of a partition

source $::env(FLOW_DIR)/setup.tcl
set out_dir $results/abstract
file mkdir $out_dir

# Drop the port drivers from the constraints
# The timing model would count the clock port's driver into every arc, which the top then
# times a second time.
set handle [open $::env(SDC_FUNC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell\s}]
close $handle
set handle [open $out_dir/model.sdc w]
puts $handle [join $lines "\n"]
close $handle
set ::env(SDC_FUNC) $out_dir/model.sdc

# Write the abstract and the slow corner's model from the placed database
open_stage 6_place
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $out_dir/$::env(TOP).lef
write_timing_model -library_name $::env(TOP)_ss $out_dir/$::env(TOP)_ss.lib
puts "flow: wrote the abstract and model of $::env(TOP)"

# First global placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_scan_insert

# Check constraints, macros and supplies
check_constraints_matched
check_constrained
check_macros
check_supplies

# Place for wire length alone, to give the scan stitch its locations
global_placement -density $::env(PLACE_DENSITY)

save_stage 4_global_place

# LOADER partition, scan shift mode of the 8533 grade

# Core clock from the partition's root clock gate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls active for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget every pin from the mean clock arrival
# The top's quarter of the period plus its port buffers and wires (500 ps) lies outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The request outputs hold 24 ps after the mean arrival, the tile outputs 40 ps, idx_ready 30 ps and
# stat_tile 10 ps, as in functional mode, since the top's registers and ports are timed alike in
# both modes.
set_output_delay {*}$core -min -24 [get_ports req_*]
set_output_delay {*}$core -min -40 [get_ports {tile_valid tile_beat* tile_data*}]
set_output_delay {*}$core -min -10 [get_ports stat_tile]
set_output_delay {*}$core -min -30 [get_ports idx_ready]

# cfg_enable leaves a register of the top 20 ps or more after the mean arrival, as in functional mode
set_input_delay {*}$core -min 20 [get_ports cfg_enable]

# SMEM partition, scan shift mode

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

# SRAM banks
# The macro has a typical timing view only, so its own delays carry the 10% derate of such a view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Budget every pin from the mean clock arrival
# The top's quarter of the period plus its port buffers and wires (500 ps) lies outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The credit and return outputs hold 14 ps after the mean arrival, as in functional mode, since
# the top's station registers are clocked alike in both modes.
set_output_delay {*}$core -min -14 [get_ports {crd* rsp*_valid* rsp*_data* rsp*_mask* rsp*_buf*}]

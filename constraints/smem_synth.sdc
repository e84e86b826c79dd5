# SMEM partition, synthesis constraints of the RTL freeze
#
# Synthesis reads these; layout and sign-off read smem_func.sdc, whose budgets were widened after
# the freeze from their measurement on the flat design. Each maximum input and output delay here
# is at least as tight as the final one, so the netlist serves the final budgets, and the outline,
# computed from the netlist, stays that of the freeze. The minimum delays matter only to the
# layout's hold repair, which reads the final file.

# Core clock from the partition's root clock gate
create_clock -name core_clk -period 1066.7 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls inactive in functional mode. The flow exports GLU_TEST_FREE to leave them
# free, so that its repair also sees the shift paths, and gives them the scan budget further down.
if {![info exists ::env(GLU_TEST_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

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

# Budget pins from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Request, credit and return stations
# Each LOADER's pins lie at its own band and face its stations, so one budget holds at all four
# bands. The top's share of a station path is about 135 ps (clock to output 50, wire and buffer
# 40, tap spread 20, variation 25), which 300 ps covers with margin in both directions.
set station_in [get_ports {req*_valid* req*_index* req*_mask* req*_buf*}]
set_input_delay {*}$core -max 300 $station_in
set_input_delay {*}$core -min 0 $station_in
set station_out [get_ports {crd* rsp*_valid* rsp*_data* rsp*_mask* rsp*_buf*}]
set_output_delay {*}$core -max 300 $station_out
set_output_delay {*}$core -min 0 $station_out

# Fill port, from the fill register in the north strip
set_input_delay {*}$core -max 300 [get_ports fill_*]
set_input_delay {*}$core -min 0 [get_ports fill_*]

# Reset and status
# busy sets up the root clock gate at the tap, whose clock runs about 250 ps ahead of these
# registers, through the top's enable logic, so it is given 550 ps outside.
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_output_delay {*}$core -max 550 [get_ports busy]
set_output_delay {*}$core -min 0 [get_ports busy]

# Scan pins
# The top's scan budget of 267 ps plus the wire from the south strip lies outside.
set scan_in [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max 450 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

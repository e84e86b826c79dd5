# SMEM partition, functional mode of the 8533 grade

# Core clock from the partition's root clock gate
create_clock -name core_clk -period 937.5 [get_ports clk]
# The pin budgets below are 1.0's. They are the top's wire and buffer delays, measured on the
# layouts of 1.0, and do not scale with the period.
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
# 40, tap spread 20, variation 25), which 300 ps covers. The return station alone loads its data
# registers on rspN_valid, through the OR of the valid bits and an enable tree: the top takes up
# to 628 ps after those pins (run B1), so they get 680 ps, and SMEM drives them from a register.
# Hold at the stations needs the credit and return outputs to stay up to 6 ps after SMEM's mean
# arrival at the fast corner (run B1), so they hold 14 ps after it.
set station_in [get_ports {req*_valid* req*_index* req*_mask* req*_buf*}]
set_input_delay {*}$core -max 300 $station_in
set_input_delay {*}$core -min 0 $station_in
set station_out [get_ports {crd* rsp*_valid* rsp*_data* rsp*_mask* rsp*_buf*}]
set_output_delay {*}$core -max 300 $station_out
set_output_delay {*}$core -max 680 [get_ports rsp*_valid*]
set_output_delay {*}$core -min -14 $station_out

# Fill port, from the fill register in the north strip
# Its wires to SMEM's upper west edge take up to 327 ps (run B1), so it gets 360 ps.
set_input_delay {*}$core -max 360 [get_ports fill_*]
set_input_delay {*}$core -min 0 [get_ports fill_*]

# Reset and status
# busy sets up the root clock gate at the tap, whose clock runs about 250 ps ahead of these
# registers, through the top's enable logic, so it is given 550 ps outside.
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_output_delay {*}$core -max 550 [get_ports busy]
set_output_delay {*}$core -min 0 [get_ports busy]

# Scan pins
# The top's scan budget of 234.4 ps plus the wire from the south strip lies outside. The scan data
# pins keep 1.0's 640 ps, which leaves the top 405.6 ps for its wires to SMEM's pins and SMEM
# 269.5 ps inside; scan enable and test mode keep 450 ps, since they reach the clock gates.
set_input_delay {*}$core -max 450 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 640 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 640 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

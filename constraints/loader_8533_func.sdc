# LOADER partition, functional mode of the 8533 grade

# Core clock from the partition's root clock gate
create_clock -name core_clk -period 937.5 [get_ports clk]
# The west edge's budgets are the top's scaled port budgets plus an allowance for the top's
# buffers and wires. The other budgets are 1.0's, since they are wire and buffer delays of the top.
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

# Budget pins from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# West edge, index port
# The top's budget of 370 ps lies outside, with 120 ps for the port buffer, the west strip's
# buffers and the wire to the LOADER's edge (up to 105 ps at the upper placements, run B1).
# cfg_enable reaches idx_ready through one AND gate, and the top's share of that path left 1.0's
# LOADER 123.7 ps, which 1.0's split would cut to 44.5 ps at 937.5 ps. So idx_ready holds 30 ps
# after the mean arrival here, which spares the top the hold cells ahead of its port that took
# up to 164 ps of its share in 1.0 (run B2), and the top keeps 110 ps beyond its 370 ps for the
# port buffer and wire. The path then has 937.5 - 28 - 300 - 480 = 129.5 ps inside the LOADER.
set index_in [get_ports {idx_valid idx_transpose idx_row*}]
set_input_delay {*}$core -max 490 $index_in
set_input_delay {*}$core -min 0 $index_in
set_output_delay {*}$core -max 480 [get_ports idx_ready]
set_output_delay {*}$core -min -30 [get_ports idx_ready]

# West edge, tile port
# The top's budget of 414 ps lies outside, with 210 ps for the repeater, the port buffer and the
# west strip's buffers on the outputs (up to 176 ps, run B1), and 90 ps for the credit input's
# port buffer and wire (up to 85 ps, run B2). The outputs hold 40 ps after the mean arrival, so
# that the top needs no hold cells between them and its ports.
set tile_out [get_ports {tile_valid tile_beat* tile_data*}]
set_output_delay {*}$core -max 624 $tile_out
set_output_delay {*}$core -min -40 $tile_out
set_input_delay {*}$core -max 504 [get_ports tile_credit]
set_input_delay {*}$core -min 0 [get_ports tile_credit]

# East edge, request, credit and return stations
# The top's share of a station path is about 135 ps (clock to output 50, wire and buffer 40,
# tap spread 20, variation 25), which 300 ps covers. The request station alone loads its data
# registers on req_valid, through the OR of the valid bits and an enable tree of 224 registers:
# the top takes up to 664 ps after that pin (run B1), so it gets 720 ps, and the LOADER drives it
# from a register. Hold at the station needs the request outputs to stay up to 16 ps after the
# LOADER's mean arrival at the fast corner (run B1), so they hold 24 ps after it.
set station_in [get_ports {crd* rsp_*}]
set_input_delay {*}$core -max 300 $station_in
set_input_delay {*}$core -min 0 $station_in
set_output_delay {*}$core -max 300 [get_ports req_*]
set_output_delay {*}$core -max 720 [get_ports req_valid*]
set_output_delay {*}$core -min -24 [get_ports req_*]

# Reset, enable and status
# busy sets up the root clock gate at the tap, whose clock runs about 250 ps ahead of these
# registers, through the top's enable logic, so it is given 550 ps outside. cfg_enable comes from
# the south strip, 303 ps away at the upper LOADER in run B1; the top's layout, timed at this
# budget, keeps it within 300 ps (275 ps at 340, run B2). It changes no earlier than 20 ps after
# the mean arrival, since it leaves a register of the top's south strip, so that its path to
# idx_ready, which holds 30 ps, needs no hold cells that would eat its 129.5 ps. Hold at the pulse
# register needs stat_tile to stay up to 4 ps after the mean arrival, so it holds 10 ps.
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 300 [get_ports cfg_enable]
set_input_delay {*}$core -min 20 [get_ports cfg_enable]
set_output_delay {*}$core -max 550 [get_ports busy]
set_output_delay {*}$core -min 0 [get_ports busy]
set_output_delay {*}$core -max 300 [get_ports stat_tile]
set_output_delay {*}$core -min -10 [get_ports stat_tile]

# Scan pins
# The top's scan budget of 234.4 ps plus the wire from the south strip lies outside. In 1.0 the
# scan data pins got 800 ps, since the top's unhurried wires to the upper LOADERs took up to 748 ps
# (run B1); at 937.5 ps that leaves 109.5 ps inside the LOADER, less than the hold cells that a
# scan input needs against the mean arrival. They get 600 ps, which leaves the top 365.6 ps for
# those wires. Scan enable and test mode keep 450 ps, since they reach the clock gates.
set_input_delay {*}$core -max 450 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

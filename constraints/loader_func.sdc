# LOADER partition, functional mode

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

# Budget pins from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# West edge, index port
# The top's budget of 420 ps lies outside, with the port buffer, the west strip's buffers and the
# wire to the LOADER's edge, which take up to 105 ps at the upper placements (run B1); 120 ps is
# allowed for them on the inputs. idx_ready gets 195 ps: the top puts hold cells ahead of its
# port, whose minimum output delay counts from the top's mean, and its part of the path took up to
# 164 ps beyond its budget of 420 ps, with the port buffer (run B2). cfg_enable reaches idx_ready through one AND gate, which leaves that path
# 1066.7 - 28 - 300 - 615 = 123.7 ps inside the LOADER.
set index_in [get_ports {idx_valid idx_transpose idx_row*}]
set_input_delay {*}$core -max 540 $index_in
set_input_delay {*}$core -min 0 $index_in
set_output_delay {*}$core -max 615 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# West edge, tile port
# The top's budget of 470 ps lies outside, with a repeater, the port buffer and the west strip's
# buffers on the outputs, which take up to 176 ps (run B1); 210 ps is allowed for them. The credit
# input gets 90 ps beyond the top's budget for its port buffer and wire, which took up to 85 ps
# (run B2). The outputs hold 40 ps after the mean arrival, which the output registers' clock to
# output gives at the fast corner, so that the top needs no hold cells between them and its ports
# (with 10 ps it took 2,049, run B2).
set tile_out [get_ports {tile_valid tile_beat* tile_data*}]
set_output_delay {*}$core -max 680 $tile_out
set_output_delay {*}$core -min -40 $tile_out
set_input_delay {*}$core -max 560 [get_ports tile_credit]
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
# budget, keeps it within 300 ps (275 ps at 340, run B2). Hold at the pulse register needs
# stat_tile to stay up to 4 ps after the mean arrival, so it holds 10 ps.
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max 300 [get_ports cfg_enable]
set_input_delay {*}$core -min 0 [get_ports cfg_enable]
set_output_delay {*}$core -max 550 [get_ports busy]
set_output_delay {*}$core -min 0 [get_ports busy]
set_output_delay {*}$core -max 300 [get_ports stat_tile]
set_output_delay {*}$core -min -10 [get_ports stat_tile]

# Scan pins
# The top's scan budget of 267 ps plus the wire from the south strip lies outside. The scan data
# wires to the upper LOADERs and their repeaters take up to 748 ps in functional mode (run B1), so
# the scan data pins get 800 ps; scan enable and test mode keep 450 ps, since they reach the
# clock gates.
set_input_delay {*}$core -max 450 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 800 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 800 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

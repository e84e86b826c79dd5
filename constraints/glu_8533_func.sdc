# GLU top level, functional mode of the 8533 grade

# Core clock
create_clock -name core_clk -period 937.5 [get_ports clk]

# Fabric clock
create_clock -name fab_clk -period 2500 [get_ports hclk]

# Clock uncertainty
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

# Budget ports from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Core port budgets: 1.0's scaled by 937.5/1066.7 and rounded up to the picosecond

# West edge, index ports
set index_in [get_ports {idx*_valid idx*_transpose idx*_row*}]
set_input_delay {*}$core -max 370 $index_in
set_input_delay {*}$core -min 0 $index_in
set_output_delay {*}$core -max 370 [get_ports idx*_ready]
set_output_delay {*}$core -min 0 [get_ports idx*_ready]

# West edge, tile ports
set tile_out [get_ports {tile*_valid tile*_beat* tile*_data*}]
set_output_delay {*}$core -max 414 $tile_out
set_output_delay {*}$core -min 0 $tile_out
set_input_delay {*}$core -max 414 [get_ports tile*_credit]
set_input_delay {*}$core -min 0 [get_ports tile*_credit]

# North edge, fill port
set_input_delay {*}$core -max 453 [get_ports l1_*]
set_input_delay {*}$core -min 0 [get_ports l1_*]

# Texture pass-through
set_input_delay {*}$core -max 330 [get_ports tex_in*]
set_input_delay {*}$core -min 0 [get_ports tex_in*]
set_output_delay {*}$core -max 330 [get_ports tex_out*]
set_output_delay {*}$core -min 0 [get_ports tex_out*]

# South edge, AHB-Lite slave and its synchronous reset
set_input_delay {*}$fabric -max 1100 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1100 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# Scan ports, a quarter of their clock's period
set core_scan {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports -filter "direction == input" [concat $core_scan scan_en test_mode]]
set core_scan_out [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$core -max 234.4 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 234.4 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 625 [get_ports {scan_in[22]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$fabric -max 625 [get_ports {scan_out[22]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[22]}]

# Asynchronous core reset
# rst_n is asserted at any time and released through the two-flop reset synchronizer, so only
# its wire delay to the synchronizer's clear pins is bounded, by one core period, and removal is
# not timed.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Fabric and core crossings
# The CTRL and status handshakes pass only the request and acknowledge through two-flop
# synchronizers and hold their data while a request is pending, so a path between the two
# clocks needs a delay bound, not a phase relation, and has no hold requirement. One core period
# keeps the held data settled before the second synchronizer stage can enable its capture.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

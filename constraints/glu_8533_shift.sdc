# GLU top level, scan shift mode of the 8533 grade

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]

# Fabric clock
create_clock -name fab_clk -period 10000 [get_ports hclk]

# Clock uncertainty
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

# Budget every port at a quarter of the period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Core ports
set core_scan {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_in [get_ports -filter "direction == input" [concat idx* tile* l1_* tex_* scan_en test_mode $core_scan]]
set core_out [get_ports -filter "direction == output" [concat idx* tile* tex_* $core_scan]]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# Fabric ports
set fabric_in [get_ports -filter "direction == input" {ahb_* scan_in[22]}]
set fabric_out [get_ports -filter "direction == output" {ahb_* scan_out[22]}]
set_input_delay {*}$fabric -max 2500 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2500 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Asynchronous core reset
# test_mode hands rst_n straight to the core reset, which the tester holds released while it
# shifts. Only the wire delay to the reset loads is bounded, and removal is not timed.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Fabric and core crossings
# The CTRL and status handshakes pass only the request and acknowledge through two-flop
# synchronizers and hold their data while a request is pending, so a path between the two
# clocks needs a delay bound, not a phase relation, and has no hold requirement.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

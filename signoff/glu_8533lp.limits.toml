# Gather-load unit, top level, 8533 grade with power recovery: the specification's limits
kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9375

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Core port budgets: 1.0's scaled by 937.5/1066.7, rounded up to the picosecond
[[timing.port]]
name = "idx*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "tile*"
modes = ["func"]
input_ns = [0.0, 0.414]
output_ns = [0.0, 0.414]

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.453]

[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[goal]]
figure = "bench_cycles_per_100_tiles"
max = 500

[[goal]]
figure = "bench_peak_cycles_per_100_tiles"
max = 400

[[goal]]
figure = "bench_latency_cycles"
max = 30

# The outline that the starting utilizations give (58% LOADER, 52% SMEM, channel
# at most 12 um, 1.4 times as tall as wide), from the synthesized areas of the
# frozen RTL: 252.61 x 353.43 um.
# The 8533 grade and its power recovery keep this outline, so that each takes 1.0's place.
[[goal]]
figure = "die_area_um2"
min = 89100
max = 89460

# Block power at 1066.7 MHz on the workload: 15% below release 2.0's 201.3 mW
[[goal]]
figure = "power_mw"
max = 171.1

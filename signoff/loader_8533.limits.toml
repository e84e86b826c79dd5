# LOADER partition, 8533 grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The LOADER outline at 58% starting utilization, from the synthesized area of
# the frozen RTL: 81.27 x 69.12 um.
# The 8533 grade keeps this outline, so that it takes 1.0's place.
[[goal]]
figure = "die_area_um2"
min = 5606
max = 5629

# SMEM partition, 8533 grade with power recovery: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 5 mW per SRAM at full read rate at 937.5 MHz, scaled to 1066.7 MHz
macro_mw.fakeram_256x128 = 5.69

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

# The SMEM outline at 52% starting utilization, from the synthesized area of
# the frozen RTL and its 16 SRAMs: 153.85 x 351.54 um.
# The 8533 grade and its power recovery keep this outline, so that each takes 1.0's place.
[[goal]]
figure = "die_area_um2"
min = 53975
max = 54191

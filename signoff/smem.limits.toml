# SMEM partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The SMEM outline at 52% starting utilization, from the synthesized area of
# the frozen RTL and its 16 SRAMs: 153.85 x 351.54 um.
[[goal]]
figure = "die_area_um2"
min = 53975
max = 54191

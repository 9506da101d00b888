# Seacliff-ME 64 engine partition (64 array units): limits from the specification.
kind = "block"
kit = "asap7"

# Ceiling on synthesized engine cells: twice the 26,000-instance estimate,
# which the specification gives for 64 units.
cells = 52000

[limits]
# The engine's share of the 3% static drop.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.4, fakeram7_64x256 = 0.9, fakeram_32x46 = 0.2 }

# Clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: 55% utilization of the core less macros by the routed
# cell area, with 13 um pin channels in the bank row (187.92 x 165.51 um).
[[goal]]
figure = "die_area_um2"
max = 31350

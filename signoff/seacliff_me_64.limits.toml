# Seacliff-ME 64 cluster top (engines of 64 array units): limits from the specification.
kind = "block"
kit = "asap7"

# Ceiling on synthesized top-level cells: twice the 14,000-instance estimate.
cells = 28000

[limits]
# 3% static drop per rail, shared out: 2% at the top, 1% inside each engine.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"

# Clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cmd_*", "pix_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock, reset and scan ports in func: driver and load only.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput on cache hits, from the workload run's FIGURE search_rate_mps:
# the specification's 6.6 M/s for 64 array units.
[[goal]]
figure = "bench_search_rate_mps"
min = 6.6

# Fill bound, from the workload run's FIGURE fill_latency_max: cycles from a
# fill beat's acceptance at the fabric port to its bank write, over beats that
# met no bank conflict on their way.
[[goal]]
figure = "bench_fill_latency_max"
max = 5

# Outline at RTL freeze: the 64-unit engine outline at 55% utilization, two
# rows of four engines, the spine and the edge strips (802.224 x 401.760 um).
[[goal]]
figure = "die_area_um2"
max = 324300

# Pronghorn-VUE dual-lane engine top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

# functional clock 1.06 GHz; scan shift 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ingress and egress budgets, 425 ps each
[[timing.port]]
name = "*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5% per rail in all: 1.9% in the top grid, 0.6% inside a partition
[limits]
ir_drop_pct = 1.9

# sustained throughput of the dual-lane grade: two lanes a tile, a group in at most 980 cycles
[[goal]]
figure = "bench_lanes"
min = 2

[[goal]]
figure = "bench_group_cycles"
max = 980

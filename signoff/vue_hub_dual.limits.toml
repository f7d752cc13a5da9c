# Pronghorn-VUE dual-lane stream hub, hardened: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 2.5% per rail in all: 0.6% inside a partition, 1.9% in the top grid
[limits]
ir_drop_pct = 0.6

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# vue_hub, hardened partition of the dual-lane derivative
include = "signoff/vue_hub_dual.limits.toml"
design = "designs/dual/vue_hub.json"

[[mode]]
name = "func"
sdc = ["constraints/vue_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue_hub.shift.sdc"]

# Partition budgets (integration notes, Partition budgets): every pin meets a
# falling-edge station that takes 250 ps of the half period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the pins toward the engine's ports: 425 ps for the projector, 50 ps for the top
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# in the tiles, which the hub's bench runs around it
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"

[files]
synth = "build/dual/synth/vue_hub/netlist.v"
def = "build/dual/layout/vue_hub/final.def"
gds = "build/dual/layout/vue_hub/final.gds"

# outline at the derivative's RTL freeze, from 52% utilization (runs/dual_freeze.rst)
[[goal]]
figure = "die_area_um2"
max = 8376

# the packer that loses the last delta beat's count when the status beat
# follows it at once, which only the tight stall case shows
[[fault]]
patch = "tests/dual/last_beat_lost.patch"
fails = "bench"

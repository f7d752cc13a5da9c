# vue_hub, hardened partition
include = "signoff/vue_hub.limits.toml"
design = "designs/vue_hub.json"

[[mode]]
name = "func"
sdc = ["constraints/vue_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue_hub.shift.sdc"]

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
synth = "build/synth/vue_hub/netlist.v"
def = "build/layout/vue_hub/final.def"
gds = "build/layout/vue_hub/final.gds"

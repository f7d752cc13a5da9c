# vue_top, the engine with its partitions as hardened blocks
include = "signoff/vue_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/vue_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "vue_tile"
lef = "build/views/vue_tile/vue_tile.lef"
gds = "build/layout/vue_tile/final.gds"
lib = { slow = "build/views/vue_tile/vue_tile_SS.lib", typical = "build/views/vue_tile/vue_tile_TT.lib", fast = "build/views/vue_tile/vue_tile_FF.lib" }

[[macro]]
name = "vue_hub"
lef = "build/views/vue_hub/vue_hub.lef"
gds = "build/layout/vue_hub/final.gds"
lib = { slow = "build/views/vue_hub/vue_hub_SS.lib", typical = "build/views/vue_hub/vue_hub_TT.lib", fast = "build/views/vue_hub/vue_hub_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"

[files]
synth = "build/synth/vue_top/netlist.v"
def = "build/layout/vue_top/final.def"
gds = "build/layout/vue_top/final.gds"

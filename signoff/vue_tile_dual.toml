# vue_tile, hardened partition of the dual-lane derivative
include = "signoff/vue_tile_dual.limits.toml"
design = "designs/dual/vue_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/vue_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue_tile.shift.sdc"]

# Partition budgets (integration notes, Partition budgets): every pin meets a
# falling-edge station that takes 250 ps of the half period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = [
  "feed_data[75]", "feed_data[76]", "feed_data[77]", "feed_data[78]",
  "feed_data[79]", "feed_data[80]", "feed_data[81]", "feed_data[82]",
  "feed_data[83]", "feed_data[84]", "feed_data[85]", "feed_data[86]",
  "feed_data[87]", "feed_data[88]", "feed_data[89]", "feed_data[90]",
  "feed_data[91]", "feed_data[92]", "feed_data[93]", "feed_data[94]",
  "feed_data[95]", "feed_data[96]", "feed_data[97]", "feed_data[98]",
  "feed_data[99]", "feed_data[100]", "feed_data[101]", "feed_data[102]",
  "feed_data[103]", "feed_data[104]", "feed_data[105]", "feed_data[106]",
  "feed_data[107]", "feed_data[108]", "feed_data[109]", "feed_data[110]",
  "feed_data[111]", "feed_data[112]", "feed_data[113]", "feed_data[114]",
  "feed_data[115]", "feed_data[116]", "feed_data[117]", "feed_data[118]",
  "feed_data[119]", "feed_data[120]", "feed_data[121]", "feed_data[122]",
  "feed_data[123]", "feed_data[124]", "feed_data[125]", "feed_data[126]",
  "feed_data[127]"
]
reason = "spare bits of the 128-bit feed link: gradient beats use feed_data bits 0 to 63 and brick beats bits 0 to 74 (design plan, Tile ports), so bits 75 to 127 carry nothing into the tile"

[files]
synth = "build/dual/synth/vue_tile/netlist.v"
def = "build/dual/layout/vue_tile/final.def"
gds = "build/dual/layout/vue_tile/final.gds"

# outline at the derivative's RTL freeze, from 54% utilization (runs/dual_freeze.rst)
[[goal]]
figure = "die_area_um2"
max = 31012

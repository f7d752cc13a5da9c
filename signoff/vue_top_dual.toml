# vue_top of the dual-lane derivative. The partitions are timed on views
# written from their sign-off runs' parasitics, as the hand-off views are.
include = "signoff/vue_top_dual.limits.toml"
design = "designs/dual/vue_top.json"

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
lef = "build/dual/handoff/vue_tile/vue_tile.lef"
gds = "build/dual/layout/vue_tile/final.gds"
lib = { slow = "build/dual/handoff/vue_tile/vue_tile_SS.lib", typical = "build/dual/handoff/vue_tile/vue_tile_TT.lib", fast = "build/dual/handoff/vue_tile/vue_tile_FF.lib" }
report = "build/dual/signoff/vue_tile/report.json"

[[macro]]
name = "vue_hub"
lef = "build/dual/handoff/vue_hub/vue_hub.lef"
gds = "build/dual/layout/vue_hub/final.gds"
lib = { slow = "build/dual/handoff/vue_hub/vue_hub_SS.lib", typical = "build/dual/handoff/vue_hub/vue_hub_TT.lib", fast = "build/dual/handoff/vue_hub/vue_hub_FF.lib" }
report = "build/dual/signoff/vue_hub/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches of the top's two scan chains, between the last rising-edge flop and the first falling-edge station flop, so that no captured bit is lost in the first shift (design plan, Scan and test); they are open while the clock is low and pass only shift data"

# Bumps on M9 at a 40 um pitch, each on the nearest M9 strap of its net
# (feed_points.txt of the placed top, written into this file by
# flow/dual/power_sources.py).
[power]
sources.VDD = [["M9", 18.200, 20.000], ["M9", 18.200, 100.000], ["M9", 18.200, 180.000], ["M9", 18.200, 260.000], ["M9", 18.200, 340.000], ["M9", 61.400, 60.000], ["M9", 61.400, 140.000], ["M9", 61.400, 220.000], ["M9", 61.400, 300.000], ["M9", 61.400, 380.000], ["M9", 104.600, 20.000], ["M9", 104.600, 100.000], ["M9", 104.600, 180.000], ["M9", 104.600, 260.000], ["M9", 104.600, 340.000], ["M9", 137.000, 60.000], ["M9", 137.000, 140.000], ["M9", 137.000, 220.000], ["M9", 137.000, 300.000], ["M9", 137.000, 380.000], ["M9", 180.200, 20.000], ["M9", 180.200, 100.000], ["M9", 180.200, 180.000], ["M9", 180.200, 260.000], ["M9", 180.200, 340.000], ["M9", 223.400, 60.000], ["M9", 223.400, 140.000], ["M9", 223.400, 220.000], ["M9", 223.400, 300.000], ["M9", 223.400, 380.000], ["M9", 255.800, 20.000], ["M9", 255.800, 100.000], ["M9", 255.800, 180.000], ["M9", 255.800, 260.000], ["M9", 255.800, 340.000], ["M9", 299.000, 60.000], ["M9", 299.000, 140.000], ["M9", 299.000, 220.000], ["M9", 299.000, 300.000], ["M9", 299.000, 380.000], ["M9", 342.200, 20.000], ["M9", 342.200, 100.000], ["M9", 342.200, 180.000], ["M9", 342.200, 260.000], ["M9", 342.200, 340.000], ["M9", 374.600, 60.000], ["M9", 374.600, 140.000], ["M9", 374.600, 220.000], ["M9", 374.600, 300.000], ["M9", 374.600, 380.000]]
sources.VSS = [["M9", 23.600, 60.000], ["M9", 23.600, 140.000], ["M9", 23.600, 220.000], ["M9", 23.600, 300.000], ["M9", 23.600, 380.000], ["M9", 56.000, 20.000], ["M9", 56.000, 100.000], ["M9", 56.000, 180.000], ["M9", 56.000, 260.000], ["M9", 56.000, 340.000], ["M9", 99.200, 60.000], ["M9", 99.200, 140.000], ["M9", 99.200, 220.000], ["M9", 99.200, 300.000], ["M9", 99.200, 380.000], ["M9", 142.400, 20.000], ["M9", 142.400, 100.000], ["M9", 142.400, 180.000], ["M9", 142.400, 260.000], ["M9", 142.400, 340.000], ["M9", 174.800, 60.000], ["M9", 174.800, 140.000], ["M9", 174.800, 220.000], ["M9", 174.800, 300.000], ["M9", 174.800, 380.000], ["M9", 218.000, 20.000], ["M9", 218.000, 100.000], ["M9", 218.000, 180.000], ["M9", 218.000, 260.000], ["M9", 218.000, 340.000], ["M9", 261.200, 60.000], ["M9", 261.200, 140.000], ["M9", 261.200, 220.000], ["M9", 261.200, 300.000], ["M9", 261.200, 380.000], ["M9", 304.400, 20.000], ["M9", 304.400, 100.000], ["M9", 304.400, 180.000], ["M9", 304.400, 260.000], ["M9", 304.400, 340.000], ["M9", 336.800, 60.000], ["M9", 336.800, 140.000], ["M9", 336.800, 220.000], ["M9", 336.800, 300.000], ["M9", 336.800, 380.000], ["M9", 380.000, 20.000], ["M9", 380.000, 100.000], ["M9", 380.000, 180.000], ["M9", 380.000, 260.000], ["M9", 380.000, 340.000]]

[files]
synth = "build/dual/synth/vue_top/netlist.v"
def = "build/dual/layout/vue_top/final.def"
gds = "build/dual/layout/vue_top/final.gds"

# the barrier of the single-lane build, which waits for idle tiles
[[fault]]
patch = "tests/dual/start_waits_for_idle.patch"
fails = "bench"

# outline at the derivative's RTL freeze (runs/dual_freeze.rst)
[[goal]]
figure = "die_area_um2"
max = 154544

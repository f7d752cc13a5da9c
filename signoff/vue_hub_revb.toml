# vue_hub, revision B: the changed-voxel counts made as an ECO on release
# 1.2's routed hub (mk/revb_eco.mk), judged against the same limits
include = "signoff/vue_hub.limits.toml"
design = "designs/revb/vue_hub.json"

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
synth = "build/revb/synth/vue_hub/netlist.v"
def = "build/revb/layout/vue_hub/final.def"
gds = "build/revb/layout/vue_hub/final.gds"

# Everything but the patch stands as release 1.2 placed and clocked it.
[frozen]
start = "build/layout/vue_hub/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except: the 45 new registers (the 44 count bits and the flag of a delta
# beat in the beat register), which join the clock tree, the leaf buffers
# that clock them, and the 138 gates
# of the status fields' old cones that the patch left without loads and
# swept (build/revb/layout/vue_hub/patch.txt, "removed").
except = [
  "u_packer.moved_count*",
  "u_packer.delta_packed*",
  "eco_clkbuf_*",
  "_14968_",
  "_14969_",
  "_14970_",
  "_14971_",
  "_14972_",
  "_14973_",
  "_14974_",
  "_14975_",
  "_14976_",
  "_14977_",
  "_14978_",
  "_14979_",
  "_14980_",
  "_14981_",
  "_14982_",
  "_14983_",
  "_14988_",
  "_14989_",
  "_14990_",
  "_14991_",
  "_14992_",
  "_14993_",
  "_14994_",
  "_14995_",
  "_14996_",
  "_14997_",
  "_14998_",
  "_14999_",
  "_15229_",
  "_15230_",
  "_15231_",
  "_15232_",
  "_15233_",
  "_15234_",
  "_15235_",
  "_15236_",
  "_15237_",
  "_15238_",
  "_15239_",
  "_15240_",
  "_15241_",
  "_15242_",
  "_15243_",
  "_15244_",
  "_15245_",
  "_15246_",
  "_15247_",
  "_15248_",
  "_15249_",
  "_15250_",
  "_15251_",
  "_15252_",
  "_15253_",
  "_15254_",
  "_15255_",
  "_15256_",
  "_15257_",
  "_15258_",
  "_15259_",
  "_15260_",
  "_15261_",
  "_15262_",
  "_15263_",
  "_15264_",
  "_15265_",
  "_15266_",
  "_15267_",
  "_15268_",
  "_15269_",
  "_15270_",
  "_15271_",
  "_15272_",
  "_15500_",
  "_15501_",
  "_15502_",
  "_15503_",
  "_15504_",
  "_15505_",
  "_15506_",
  "_15507_",
  "_15508_",
  "_15509_",
  "_15510_",
  "_15511_",
  "_15512_",
  "_15513_",
  "_15514_",
  "_15515_",
  "_15516_",
  "_15517_",
  "_15518_",
  "_15519_",
  "_15520_",
  "_15521_",
  "_15522_",
  "_15523_",
  "_15524_",
  "_15525_",
  "_15526_",
  "_15527_",
  "_15528_",
  "_15529_",
  "_15530_",
  "_15531_",
  "_15532_",
  "_15533_",
  "_15534_",
  "_15535_",
  "_15536_",
  "_15537_",
  "_15538_",
  "_15539_",
  "_15540_",
  "_15541_",
  "_15542_",
  "_15543_",
  "_15777_",
  "_15778_",
  "_15781_",
  "_15782_",
  "_15785_",
  "_15786_",
  "_15789_",
  "_15790_",
  "_15793_",
  "_15794_",
  "_15797_",
  "_15798_",
  "_15801_",
  "_15802_",
  "_15805_",
  "_15806_",
  "_15809_",
  "_15810_",
  "_15813_",
  "_15814_",
  "_15817_",
  "_15818_"
]
reason = "revision B adds the counts' registers on the ungated clock, and their cones replace the old cones of the status beat's count fields, whose gates drive nothing afterwards and are removed"

# The patch copies the fan-in cones of 89 registers from the patched
# synthesis, 463 cells where the routed hub has no equal net; its repair
# may add buffers, up to a third more. Nets routed again are recorded.
[[goal]]
figure = "cells_added"
max = 620

[[goal]]
figure = "nets_rerouted"

# A status beat packed right after the group's last delta beat must still
# count that beat: the bench's stall case catches the packer that drops it.
[[fault]]
patch = "tests/revb/last_beat_lost.patch"
fails = "bench"

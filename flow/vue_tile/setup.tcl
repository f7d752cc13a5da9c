# vue_tile settings

set design vue_tile
set target_utilization 0.54
# height over width of the core, fixed by the engine outline: two tiles and
# the hub stack in the same height as two tiles and the cross span across
set aspect_ratio 0.843
set die_margin_x 1.296
set die_margin_y 1.080

set macro_halo 1.0
set pin_channel 12.0
set mouth_depth 6.48
set tap_spacing 25.0
set place_density 0.50
set scan_chains 3

set routing_layers M1-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.096
set strap_pitch 5.376

# dual-lane derivative
# The core grows to the derivative's 54%. Any height over width from 0.835
# to 0.857 gives a 191.400 x 162.024 um outline, whose engine is square at
# 393.120 um with both arms in range (runs/dual_freeze.rst).
# Spare groups take 1.25% of the standard cells at the grid stage, about
# 1% once scan and repair have added theirs.
if {$variant eq "dual"} {
  set aspect_ratio 0.846
  set spare_area_fraction 0.0125
}

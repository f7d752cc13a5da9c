# vue_hub settings

set design vue_hub
set target_utilization 0.52
# The strip must hold an upright SRAM (42 um) with its halos, under the
# tiles on the south edge of the engine.
set die_height 47.520
set die_margin_x 1.296
set die_margin_y 1.080

set macro_halo 1.0
set tap_spacing 25.0
set place_density 0.60
set scan_chains 2

set routing_layers M1-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.096
set strap_pitch 5.376

# dual-lane derivative
# The outline follows the netlist. Spare groups take 1.25% of the standard
# cells at the grid stage, about 1% once scan and repair have added theirs.
if {$variant eq "dual"} {
  set spare_area_fraction 0.0125
}

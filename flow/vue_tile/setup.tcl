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
if {$variant eq "dual"} {
  # Any height over width from 0.835 to 0.857 gives a 191.400 x 162.024 um
  # outline at 54%, whose engine is square at 393.120 um with both arms in
  # range (runs/dual_freeze.rst).
  set aspect_ratio 0.846
  # 1.25% of the standard cells at the grid stage, about 1% once scan and
  # repair have added theirs
  set spare_area_fraction 0.0125
  # The topmost VDD row overhangs the straps' ends by 0.36 um, and without
  # its pins the ring channel's top pocket fed from 6.6 um lower read 0.64%
  # of drop. Such a row keeps the 1.24 um of its pieces that lie on the
  # straps (runs/dual_closure.rst).
  set supply_row_least 0.8
  # The middle (95.700 um) lies half an M5 pitch off the released pin's
  # phase, and the wide clock wire broke three rules at the pin.
  set clock_pin_shift -0.030
  # The SRAM columns stand 8 rows below the north edge. Flush with it, the
  # routes across the columns crowded the 1 um above them, and one leaf net
  # of the SRAMs' clock detoured over 485 um and clocked u_plane1 200 ps
  # late, which no hold repair can meet.
  set sram_top_gap 2.160
}

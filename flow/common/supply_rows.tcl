# supply rows of the engine
#
# The top's M8 straps run east to west over the whole engine, VDD and VSS
# alternating every half pitch. Each partition's supply pins are short
# pieces of its M5 straps at exactly these rows, where the top's via stacks
# land, so that the drop analysis of either level feeds the partition where
# the metal joins.
#
# A VDD row runs through the middle of every tile. The tiles are mirrored
# about that row (MX), so the pattern, being symmetric about it, puts the
# same net over the same pins in all four placements. The two rows of
# tiles are 24 pitches apart (their middles at 129.612 and 287.244 um: the
# port strip 4.320, the hub 47.520, the hub channel 4.320 and half a tile
# 73.452 up, then a tile 146.904 and the arm 10.728 further).
set supply_row_pitch 6.568
set supply_row_width 1.600
set supply_row_origin 129.612

# The dual-lane derivative's tiles are 162.024 um high and their rows stand
# 26 pitches apart with a 10.200 um arm (172.224 um), so the pitch is
# 6.624 um: the arm is the one in range that puts the upper tiles on the
# 48 nm grid and every row on the database grid. The lower tiles' middle is
# 4.320 + 47.520 + 4.320 + 81.012 up.
if {$variant eq "dual"} {
  set supply_row_pitch 6.624
  set supply_row_origin 137.172
}

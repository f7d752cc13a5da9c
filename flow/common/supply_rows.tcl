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

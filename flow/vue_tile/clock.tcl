# vue_tile clock tree settings (ps)

# The tap on the tile's M5 pin drives the whole tile; the top's budget
# leaves 230 ps from tap to register and 45 ps of spread inside.
# The tree is built of SLVT buffers. In RVT the tree reached the registers
# at about 360 ps at the slow corner, and in LVT at about 270.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The root buffer stays where the tree builder puts it, about 26 um from
# the clock pin. Moved beside the pin, the router's drop to it broke the M5
# rules at the off-track pin, which the top's mirrored copies fix in place.
set clock_max_skew 45
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
# distance within which an SRAM's clock buffer looks for its feed, um
set macro_clock_reach 30.0

# The SRAMs' inputs need about 50 ps of hold at every corner.
set hold_margin 10

# SRAM clock pockets
# The blockages that still cover rows are the pockets of the pin channels,
# kept free of logic through placement. They open here, before the SRAMs'
# clock buffers are legalized into them.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      puts [format "flow: pocket opened at %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]]]
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

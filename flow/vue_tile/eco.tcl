# vue_tile ECO: clock pin and SRAM pin access on the routed tile

# The floorplan draws the clock pin 48 nm wide, which M5's width table does
# not allow (24 nm, then 120 nm). A floorplan with a 24 nm pin moved the
# other pins and placement, and its global route did not close at the halo
# channel, so the routed tile gets the narrower pin here and its clock root
# net is routed again.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
foreach bpin [$clock_port getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_low [$box yMin]
  set y_high [$box yMax]
  odb::dbBPin_destroy $bpin
}
set half_width [expr {[$layer getWidth] / 2}]
set bpin [odb::dbBPin_create $clock_port]
odb::dbBox_create $bpin $layer [expr {$x_centre - $half_width}] $y_low [expr {$x_centre + $half_width}] $y_high
$bpin setPlacementStatus FIRM
set clock_net [$clock_port getNet]
if {[$clock_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$clock_net getWire]
}
puts [format "flow: clock pin redrawn %.3f um wide" [microns [$layer getWidth]]]

# The lowest pin of an upper SRAM (rd_out[0], 48 nm above its lower edge)
# lies near the SRAM below it. The router once reached such a pin from M5
# above and shorted to the SRAM's supply, which stops extraction. M5 is closed over these pins, and their nets are routed
# again from the channel side.
set macro_boxes {}
foreach inst [block_instances] {
  lappend macro_boxes [$inst getBBox]
}
set m5 [[ord::get_db_tech] findLayer M5]
set reach [dbu 0.200]
foreach inst [block_instances] {
  set box [$inst getBBox]
  set iterm [$inst findITerm {rd_out[0]}]
  lassign [$iterm getAvgXY] found x y
  set stands_on_sram 0
  foreach other $macro_boxes {
    set gap [expr {[$box yMin] - [$other yMax]}]
    if {$gap >= 0 && $gap <= [dbu 0.100] && [$other xMin] <= $x && [$other xMax] >= $x} {
      set stands_on_sram 1
    }
  }
  if {!$stands_on_sram} {
    continue
  }
  odb::dbObstruction_create $block $m5 [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "flow: M5 closed over [$inst getName]/rd_out\[0\]"
}

global_route -start_incremental
global_route -end_incremental
global_connect
detailed_route -droute_end_iter 64 -verbose 1

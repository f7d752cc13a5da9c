# vue_tile floorplan, master placement (tile 0, R0)
#
# The eight SRAMs stand upright in five columns of at most 84 um along the
# north edge, from the west corner. Their pins are on one long edge, and
# only M5 may cross them, so no signal can leave a pin edge sideways past
# another column. Each column's pins therefore face either a shared pin
# channel that opens south or the lanes in the east, and the band under the
# columns carries every route between them and the south-east corner.

lassign [derive_outline $target_utilization $aspect_ratio $die_margin_x $die_margin_y] die_width die_height

# Mirrored copies on track
# The M4 and M5 tracks lie 12 nm into their 48 nm pitch, so in an outline
# that is a whole number of pitches a mirrored copy puts every pin 24 nm
# off the top's tracks. Each side therefore gets half a pitch more: the
# tracks then lie 12 nm from both edges, mirror onto themselves, and every
# pin of an R0, MY, MX or R180 copy lands on a track as long as the top
# puts the copy's lower left corner on its 48 nm track grid.
set die_width [expr {$die_width + $track_pitch_m4m5 / 2}]
set die_height [expr {$die_height + $track_pitch_m4m5 / 2}]
puts [format "flow: outline %.3f x %.3f um, half a track pitch over the snapped size" $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_width - $die_margin_x}] [expr {$die_height - $die_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# columns from west to east: ring pair, brick pair, halo column
set wide [instances_of fakeram_256x128]
set narrow [instances_of fakeram_256x64]
if {[llength $wide] != 2 || [llength $narrow] != 6} {
  error "floorplan: expected 2 fakeram_256x128 and 6 fakeram_256x64, found [llength $wide] and [llength $narrow]"
}
set columns [list \
  [list MY [lindex $wide 0]] \
  [list R0 [lindex $wide 1]] \
  [list MY [lindex $narrow 0] [lindex $narrow 1]] \
  [list R0 [lindex $narrow 2] [lindex $narrow 3]]]

# A column whose pins face east (MY) is followed by the pin channel, one
# whose pins face west (R0) by a back-to-back gap of two halos.
# The two SRAMs of a column stand two M4 pitches apart. The upper one's
# rd_out[0] pin lies 48 nm above its lower edge, and M4 wants 72 nm between
# it and the lower one's obstruction, and as much between the two
# obstructions, which one pitch left 48 nm apart.
set x $core_left
set macro_bottom $core_top
# A derivative may hold the columns below the north edge, and the strip
# above them then stays free of cells for the routes across the columns.
set sram_ceiling $core_top
if {[info exists sram_top_gap]} {
  set sram_ceiling [expr {$core_top - $sram_top_gap}]
}
set channels {}
foreach column $columns {
  set orientation [lindex $column 0]
  set top $sram_ceiling
  foreach inst [lrange $column 1 end] {
    set height [microns [[$inst getMaster] getHeight]]
    set width [microns [[$inst getMaster] getWidth]]
    place_sram $inst $x [expr {$top - $height}] $orientation
    set top [expr {[microns [[$inst getBBox] yMin]] - 2 * $track_pitch_m4m5}]
  }
  set top [microns [[$inst getBBox] yMin]]
  set macro_bottom [expr {min($macro_bottom, $top)}]
  set x [microns [[$inst getBBox] xMax]]
  if {$orientation eq "MY"} {
    lappend channels [list $x $top [expr {$x + $pin_channel}] $core_top]
    set x [expr {$x + $pin_channel}]
  } else {
    set x [expr {$x + 2 * $macro_halo}]
  }
}
# The brick column's lower SRAM faces east into a third channel, so the
# halo channel's mouth carries the nets of three SRAMs rather than four (417
# of 556; the router counted 456 tracks across that mouth). The last
# column's lower SRAM stands east of the new channel, its upper one above.
set plane0 [lindex $narrow 2]
set plane1 [lindex $narrow 3]
set x4 [microns [[$plane0 getBBox] xMin]]
set y1 [microns [[$plane1 getBBox] yMin]]
$plane1 setPlacementStatus PLACED
place_sram $plane1 $x4 $y1 MY
set x [microns [[$plane1 getBBox] xMax]]
set low_top [microns [[$plane1 getBBox] yMax]]
lappend channels [list $x $y1 [expr {$x + $pin_channel}] $low_top]
set upper [lindex $narrow 4]
set lower [lindex $narrow 5]
set height [microns [[$upper getMaster] getHeight]]
place_sram $upper [expr {$x + 2 * $macro_halo}] [expr {$sram_ceiling - $height}] MY
place_sram $lower [expr {$x + $pin_channel}] $y1 MY
set x [microns [[$lower getBBox] xMax]]
lappend channels [list $x $y1 [expr {$x + $pin_channel}] $core_top]
set macro_right $x

# The pin channels between columns carry only the SRAMs' wires: logic
# placed there took the tracks that the pins need to escape. Their rows go,
# so that no cell, tap or endcap can land there. Soft blockages had let
# legalizing put about 200 repair and hold buffers into them, which added
# some 150 nets to the 470 that must leave the halo channel at its south end.
# Each SRAM's clock pin is at the top of its pin edge, so eight rows stay
# below every SRAM top in the channel for the SRAM's own clock buffer. From
# a row outside, that buffer drove 85 um of wire up the crowded channel.
# The pockets stay blocked up to the clock stage (flow/vue_tile/clock.tcl):
# placement filled them with logic and flip-flops whose nets all left
# through the channel's mouth. The blockage ends a site or so short of the
# endcaps: logic that landed in wider strips beside it drove wires across
# the tile, 292 ps over the period at global route.
# The rows also go 6.48 um below each channel. Global route overflowed in
# the first 5 um under the halo channel, where the SRAM nets met cell pins
# and repair cells. That piece is one blockage with the channel above it:
# two blockages meeting inside one gcell row left the router a tenth of the
# tracks across the mouth.
source $flow_dir/common/top_procs.tcl
set sram_tops {}
foreach inst [block_instances] {
  lappend sram_tops [microns [[$inst getBBox] yMax]]
}
set sram_tops [lsort -real -unique $sram_tops]
set pocket [expr {8 * $row_height}]
foreach channel [lrange $channels 0 end-1] {
  lassign $channel left bottom right top
  set bottom [expr {$bottom - $mouth_depth}]
  foreach sram_top $sram_tops {
    if {$sram_top - $pocket > $bottom && $sram_top <= $top} {
      clear_rows $left $bottom $right [expr {$sram_top - $pocket}]
      odb::dbBlockage_create [ord::get_db_block] [dbu [expr {$left + $macro_halo + 0.216}]] [dbu [expr {$sram_top - $pocket}]] \
        [dbu [expr {$right - $macro_halo - 0.216}]] [dbu $sram_top]
      set bottom $sram_top
    }
  }
  if {$top > $bottom} {
    clear_rows $left $bottom $right $top
  }
}
if {$sram_ceiling < $core_top} {
  clear_rows $core_left $sram_ceiling $macro_right $core_top
}
if {$macro_right > $core_right - 30.0 || $macro_bottom < $core_bottom + 30.0} {
  error [format "floorplan: SRAM block reaches %.1f x %.1f um and leaves no room for the lanes" $macro_right $macro_bottom]
}

# Pins near the south-east corner, which faces the die centre: links
# across on the east edge, everything else on the south edge. Mirroring
# brings them to the central cross in every tile.
set across [ports_matching {lkx_*}]
set south [ports_matching {feed_* dlt_* sts_* ctl_* cfg_* lky_* tile_index* rst_n scan_*}]
set south_span [expr {[llength $south] * $pin_pitch * 1.5}]
set east_span [expr {[llength $across] * $pin_pitch * 1.5}]
set corner 2.0
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.3f-%.3f" [expr {$die_width - $corner - $south_span}] [expr {$die_width - $corner}]]
set_io_pin_constraint -pin_names $across -region [format "right:%.3f-%.3f" $corner [expr {$corner + $east_span}]]

# The clock tap of the top's H-tree lands on an M5 pin above the middle
# of the lanes' band.
set clock_x [expr {($core_left + $core_right) / 2}]
# A derivative whose middle falls between M5 tracks moves its clock pin
# onto the released pin's track phase.
if {[info exists clock_pin_shift]} {
  set clock_x [expr {$clock_x + $clock_pin_shift}]
}
set clock_y [expr {($core_bottom + $macro_bottom) / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x $clock_y] -pin_size {0.048 0.480}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_pitch -corner_avoidance $corner

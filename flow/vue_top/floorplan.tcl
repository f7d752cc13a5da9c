# vue_top floorplan
#
# Four tiles two by two in slab order around a central cross, the hub on
# the south edge under the cross, and the top's own cells in the cross, in
# the channel above the hub and in the two south corners beside it.

lassign [master_size vue_tile] tile_width tile_height
lassign [master_size vue_hub] hub_width hub_height

# Outline
# Across, two tiles and the vertical arm; the side is rounded up to the
# partitions' 2.160 um outline step so that every copy lands on the grid.
# With the tile at 174.528 x 146.880 um this gives 2 x 174.528 + 11.664 =
# 360.720 um. Up, the hub, two tiles and the horizontal arm (10.800 um,
# the arm rounded down to the row-pair step) leave 360.720 - 47.520 -
# 2 x 146.880 - 10.800 = 8.640 um as a channel between the hub and the
# lower tiles.
set side [snap_up [expr {2 * $tile_width + $cross_min}] $outline_step_y]
set cross_x [expr {$side - 2 * $tile_width}]
set cross_y [snap_down $cross_x $outline_step_y]
set hub_channel [expr {$side - $hub_height - 2 * $tile_height - $cross_y}]
if {$cross_x > $cross_max || $cross_y < $cross_min || $hub_channel < 0} {
  error [format "floorplan: arms %.3f and %.3f um and hub channel %.3f um are out of range" $cross_x $cross_y $hub_channel]
}
puts [format "flow: die %.3f um square, arms %.3f (across) and %.3f (up), hub channel %.3f um" \
        $side $cross_x $cross_y $hub_channel]

# The top's rows run over the whole die; tapcell cuts them at the partitions.
initialize_floorplan -site $site -die_area [list 0 0 $side $side] -core_area [list 0 0 $side $side]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Partitions
# Tile 0 is the master. The others are its mirror images, never turned,
# so that every tile's link pins face the cross.
set east_x [expr {$tile_width + $cross_x}]
set north_y [expr {$side - $tile_height}]
set south_y [expr {$north_y - $cross_y - $tile_height}]
place_partition u_tile0 0 $north_y R0
place_partition u_tile1 $east_x $north_y MY
place_partition u_tile2 $east_x $south_y R180
place_partition u_tile3 0 $south_y MX

set hub_x [snap_nearest [expr {($side - $hub_width) / 2}] $outline_step_x]
place_partition u_hub $hub_x 0 R0
if {[llength [block_instances]] != 5} {
  error "floorplan: expected four tiles and the hub, found [llength [block_instances]] macros"
}

# Clock root
# The four root gates and the first buffers of the H-tree go where the
# arms cross, so no other cell may take that square. The clock stage puts
# rows back for them.
set centre_x0 $tile_width
set centre_y0 [expr {$south_y + $tile_height}]
clear_rows $centre_x0 $centre_y0 [expr {$centre_x0 + $cross_x}] [expr {$centre_y0 + $cross_y}]

# Hub link stations
# Each hub link crosses about 160 um of the lower arm, and a station's
# small flop cannot drive that far in half a cycle. The stations therefore
# sit in the middle of the arm, so that either hop is about half the way.
# The hub side starts lower because its pins spread along the hub's north
# edge and add a run across.
set arm_left [expr {$tile_width + $partition_halo}]
set arm_right [expr {$tile_width + $cross_x - $partition_halo}]
fence_instances hub_links {g_link\[*\].u_st_*} $arm_left $station_bottom $arm_right $station_top

# Ports
# Every port lies on the south edge. A port that feeds the hub sits on M5
# exactly on the hub's own pin, whose shape reaches the die edge, so the
# two join without a wire. The rest (the clock, and the tiles' and the
# top's scan ports) would land on the hub's M5 blockage, so they go on M7
# above it, around the middle of the edge with the clock first. The clock
# must not share the hub's clock pin, because the hub gets its own branch
# of the tree.
set hub [instance_named u_hub]
set placed 0
set loose {clk}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} {
    continue
  }
  set iterm [instance_pin_of_port $name $hub]
  if {$iterm eq "" || [[$iterm getBBox] yMin] != [[$hub getBBox] yMin]} {
    lappend loose $name
    continue
  }
  set box [$iterm getBBox]
  place_pin -pin_name $name -layer $hub_pin_layer \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -pin_size [list [microns [$box dx]] [microns [$box dy]]]
  incr placed
}

lassign $loose_pin_tracks offset pitch
set middle [expr {round(([dbu $side] / 2 - [dbu $offset]) / double([dbu $pitch])) * [dbu $pitch] + [dbu $offset]}]
set slots [track_slots $middle [expr {2 * [dbu $pitch]}] [llength $loose]]
foreach name $loose x $slots {
  place_pin -pin_name $name -layer $loose_pin_layer -location [list [microns $x] 0] -force_to_die_boundary
}
puts [format "flow: %d ports on hub pins, %d on %s from x %.3f to %.3f, clk at %.3f" $placed [llength $loose] \
        $loose_pin_layer [microns [tcl::mathfunc::min {*}$slots]] [microns [tcl::mathfunc::max {*}$slots]] [microns $middle]]

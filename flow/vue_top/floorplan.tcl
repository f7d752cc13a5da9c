# vue_top floorplan
#
# Four tiles two by two in slab order around a central cross, the hub on
# the south edge under the cross, and the top's own cells in the cross, in
# the channel above the hub and in the two south corners beside it.

source $flow_dir/vue_top/htree.tcl

lassign [master_size vue_tile] tile_width tile_height
lassign [master_size vue_hub] hub_width hub_height

# Outline
# The tiles' corners go on the 48 nm track grid, which their half-pitch
# outline needs to keep mirrored pins on track (tile floorplan), and the
# side goes up to the 2.160 um step of whole rows on that grid. Up, from
# the south edge: the port strip (4.320), the hub (47.520), the hub channel
# (4.320), two tiles (2 x 146.904) and the horizontal arm (10.000 at
# least), 359.968 um, so 360.720. Across, two tiles and the vertical arm
# need only 2 x 173.688 + 10 = 357.376 um, and the 13.344 um left between
# the tiles would exceed the widest arm, so the arm takes 12 um less the
# last grid step (11.976) and the tiles stand 0.672 um in from the west
# edge and 0.696 um from the east. The tile tops end 24 nm under the north
# edge, leaving the horizontal arm 10.728 um.
set grid $track_pitch_m4m5
set across [expr {2 * $tile_width + $cross_min}]
set up [expr {$hub_strip + $hub_height + $hub_channel_min + 2 * $tile_height + $cross_min}]
set side [snap_up [expr {max($across, $up)}] $outline_step_y]

set north_y [snap_down [expr {$side - $tile_height}] $grid]
set south_y [expr {$hub_strip + $hub_height + $hub_channel_min}]
# A derivative whose tiles stand a set number of supply rows apart puts the
# upper pair there, so that both pairs' middles lie on VDD rows.
if {[info exists tile_rows_apart]} {
  source $flow_dir/common/supply_rows.tcl
  set north_y [expr {$south_y + $tile_rows_apart * $supply_row_pitch}]
  if {$north_y + $tile_height > $side || abs($north_y - [snap_nearest $north_y $grid]) > 1e-6} {
    error [format "floorplan: upper tiles at %.3f um leave the die or the grid" $north_y]
  }
}
set cross_y [expr {$north_y - $south_y - $tile_height}]
set hub_channel [expr {$south_y - $hub_strip - $hub_height}]

set west_x [snap_nearest [expr {max(0.0, ($side - 2 * $tile_width - $cross_max) / 2)}] $grid]
set east_x [snap_down [expr {min($side - $tile_width, $west_x + $tile_width + $cross_max)}] $grid]
set cross_x [expr {$east_x - $west_x - $tile_width}]
if {$cross_x > $cross_max || $cross_x < $cross_min || $cross_y < $cross_min || $cross_y > $cross_max || abs($south_y - [snap_nearest $south_y $grid]) > 1e-6} {
  error [format "floorplan: arms %.3f and %.3f um and hub channel %.3f um are out of range" $cross_x $cross_y $hub_channel]
}
puts [format "flow: die %.3f um square, arms %.3f (across) and %.3f (up), port strip %.3f um, hub channel %.3f um, tiles %.3f and %.3f um from the west and east edges" \
        $side $cross_x $cross_y $hub_strip $hub_channel $west_x [expr {$side - $east_x - $tile_width}]]

# The top's rows run over the whole die; tapcell cuts them at the partitions.
initialize_floorplan -site $site -die_area [list 0 0 $side $side] -core_area [list 0 0 $side $side]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Partitions
# Tile 0 is the master. The others are its mirror images, never turned,
# so that every tile's link pins face the cross.
place_partition u_tile0 $west_x $north_y R0
place_partition u_tile1 $east_x $north_y MY
place_partition u_tile2 $east_x $south_y R180
place_partition u_tile3 $west_x $south_y MX

set hub_x [snap_nearest [expr {($side - $hub_width) / 2}] $grid]
place_partition u_hub $hub_x $hub_strip R0
if {[llength [block_instances]] != 5} {
  error "floorplan: expected four tiles and the hub, found [llength [block_instances]] macros"
}

# Clock root
# The four root gates and the first buffers of the H-tree go where the
# arms cross, so no other cell may take that square. The clock stage puts
# rows back for them.
set centre_x0 [expr {$west_x + $tile_width}]
set centre_y0 [expr {$south_y + $tile_height}]
clear_rows $centre_x0 $centre_y0 [expr {$centre_x0 + $cross_x}] [expr {$centre_y0 + $cross_y}]

# Hub link stations
# Each hub link crosses about 160 um of the lower arm, and a station's
# small flop cannot drive that far in half a cycle. The stations therefore
# sit in the middle of the arm, so that either hop is about half the way.
# The hub side starts lower because its pins spread along the hub's north
# edge and add a run across.
set arm_left [expr {$west_x + $tile_width + $partition_halo}]
set arm_right [expr {$east_x - $partition_halo}]
fence_instances hub_links {g_link\[*\].u_st_*} $arm_left $station_bottom $arm_right $station_top

# Port strip
# The hub stands 4.320 um above the die edge. The strip under it holds the
# buffers of the ports that feed the hub (sign-off wants a buffer at every
# switching port) and the straight M5 wires from the ports to them and on
# to the hub's pins. An M5 obstruction keeps the power grid's straps out of
# it, so its rows take their supply from the corners beside the hub; the
# clock stage removes the obstruction before anything is routed.
odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer M5] \
  [dbu [expr {$hub_x - $partition_halo}]] 0 [dbu [expr {$hub_x + $hub_width + $partition_halo}]] [dbu $hub_strip]

# Ports
# Every port lies on the south edge. A port that feeds the hub goes on M5
# at the die edge straight below the hub's pin, on the same track and of
# the same size. Its buffer stands in the strip under the pin, in one of
# eight rows in turn, since the pins are only two tracks apart.
set hub [instance_named u_hub]
set hub_ports {}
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
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  place_pin -pin_name $name -layer $hub_pin_layer \
    -location [list [microns $x] [microns [expr {[$box dy] / 2}]]] \
    -pin_size [list [microns [$box dx]] [microns [$box dy]]]
  incr placed
  if {$name ne "scan_en"} {
    lappend hub_ports [list $x $bterm]
  }
}

# Port buffers
# The router's own port buffering leaves out ports on a block's pin. The
# net between the port and its buffer is held from repair, so that nothing
# is added ahead of the buffer; the net on to the hub stays free for hold
# repair, which the strip has room for. scan_en is left out, since the scan
# stage hangs every scan flop on that net by name, and placement buffers it.
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getBBox] dy]]
set index 0
foreach entry [lsort -integer -index 0 $hub_ports] {
  lassign $entry x bterm
  set y [expr {(1.5 + $index % $port_buffer_rows) * $row_height}]
  set net [$bterm getNet]
  set buffer [insert_buffer -buffer_cell $port_buffer_master -net [$net getName] -buffer_name port_buffer -net_name port_net]
  place_near [[ord::get_db_block] findInst [get_full_name $buffer]] [microns $x] $y
  [$bterm getNet] setDoNotTouch 1
  incr index
}
puts [format "flow: %d ports on M5 below the hub's pins, %d of them with a buffer in the strip" $placed [llength $hub_ports]]

# A derivative keeps the strip's M5 obstruction only over the spans of its
# M5 pins, so that the grid's M5 straps reach the strip's rows wherever no
# port wire runs: fed only from the corners, 88 um away, the buffers at the
# strip's middle read 2.09% of drop on the dual-lane grade's workload.
if {[info exists strip_m5_spans]} {
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set pin_xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] <= [dbu $hub_strip]} {
          lappend pin_xs [$box xMin] [$box xMax]
        }
      }
    }
  }
  set pin_xs [lsort -integer $pin_xs]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set margin [dbu $strip_m5_spans]
  set span_start ""
  set spans 0
  foreach x $pin_xs {
    if {$span_start eq ""} {
      set span_start $x
    } elseif {$x - $span_end > 2 * $margin} {
      odb::dbObstruction_create [ord::get_db_block] $m5 [expr {$span_start - $margin}] 0 [expr {$span_end + $margin}] [dbu $hub_strip]
      incr spans
      set span_start $x
    }
    set span_end $x
  }
  odb::dbObstruction_create [ord::get_db_block] $m5 [expr {$span_start - $margin}] 0 [expr {$span_end + $margin}] [dbu $hub_strip]
  incr spans
  puts [format "flow: the strip's M5 obstruction kept over %d spans of M5 pins" $spans]
}

# The clock and the tiles' and the top's scan ports go on M7 above the hub,
# around the middle of the edge with the clock first, four tracks apart so
# that the clock's wide wire and its spacing fit beside its neighbours. The
# clock's pin is as wide as that wire, which may not step down onto it.
lassign $loose_pin_tracks offset pitch
set middle [expr {round(([dbu $side] / 2 - [dbu $offset]) / double([dbu $pitch])) * [dbu $pitch] + [dbu $offset]}]
set slots [track_slots $middle [expr {$loose_pin_spacing * [dbu $pitch]}] [llength $loose]]
foreach name $loose x $slots {
  lassign $loose_pin_size width length
  if {$name eq "clk"} {
    set width $clock_pin_width
  }
  place_pin -pin_name $name -layer $loose_pin_layer -location [list [microns $x] [expr {$length / 2}]] \
    -pin_size [list $width $length]
}
puts [format "flow: %d ports on %s from x %.3f to %.3f, clk at %.3f" \
        [llength $loose] $loose_pin_layer [microns [tcl::mathfunc::min {*}$slots]] \
        [microns [tcl::mathfunc::max {*}$slots]] [microns $middle]]

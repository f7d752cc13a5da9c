# vue_hub floorplan
#
# The strip is barely taller than an SRAM, so nothing can pass beside one.
# The two staging SRAMs therefore stand at the two ends with their pins
# facing inwards, and all logic lies between them.

lassign [derive_outline $target_utilization 0 $die_margin_x $die_margin_y $die_height] die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_width - $die_margin_x}] [expr {$die_height - $die_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set staging [instances_of fakeram_256x64]
if {[llength $staging] != 2 || [llength [block_instances]] != 2} {
  error "floorplan: expected exactly 2 fakeram_256x64, found [llength [block_instances]] macros"
}
set west [lindex $staging 0]
set east [lindex $staging 1]
set height [microns [[$west getMaster] getHeight]]
set width [microns [[$west getMaster] getWidth]]
if {$height + $macro_halo > $core_top - [microns [$core yMin]]} {
  error "floorplan: the core is too low for an upright SRAM"
}
place_sram $west $core_left [expr {$core_top - $height}] MY
place_sram $east [expr {$core_right - $width}] [expr {$core_top - $height}] R0

# External pins in a band around the middle of the south edge (ingress
# west, egress east, clock, reset and scan between them); the links to
# the tiles and the top's logic along the north edge.
set middle [expr {$die_width / 2}]
set centre_pins [ports_matching {clk rst_n scan_*}]
set ingress [ports_matching {in_*}]
set egress [ports_matching {out_*}]
set north [ports_matching {feed_* dlt_* cfgw_* bar_* gck_* rst_sync_n}]
set centre_span [expr {[llength $centre_pins] * $pin_pitch * 2}]
set ingress_span [expr {[llength $ingress] * $pin_pitch * 1.5}]
set egress_span [expr {[llength $egress] * $pin_pitch * 1.5}]
set centre_left [expr {$middle - $centre_span / 2}]
set centre_right [expr {$middle + $centre_span / 2}]
set_io_pin_constraint -pin_names $centre_pins -region [format "bottom:%.3f-%.3f" $centre_left $centre_right]
set_io_pin_constraint -pin_names $ingress -region [format "bottom:%.3f-%.3f" [expr {$centre_left - $ingress_span}] $centre_left]
set_io_pin_constraint -pin_names $egress -region [format "bottom:%.3f-%.3f" $centre_right [expr {$centre_right + $egress_span}]]
set_io_pin_constraint -pin_names $north -region "top:*"

set corner 2.0
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_pitch -corner_avoidance $corner

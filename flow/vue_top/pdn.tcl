# vue_top power grid: rails in the top's rows, an M8/M9 mesh over the
# engine, and via stacks down to the partitions' M5 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top rows and mesh
# M6 and M7 stay free for the clock tree and the links, and carry only
# the vias of the stacks.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 1.0
# M9 is 4 um wide, as wide as its outer straps fit inside the die, with its
# centres where the 1.6 um straps had them, so the bumps still land on it. At 1.6 um the hub's current, which the drop
# analysis puts in at the hub's centre, dropped VSS 2.0% there. A wider M8
# broke the wide-wire spacing of the grid's short M8 pieces in the channel
# above the hub.
# The drop analysis puts each partition's whole current in at the middle
# row of its M5 straps, so that current first runs along the 0.12 um M5
# (3.9 ohm a micron) to the nearest via stack. At a 10.8 um pitch that was
# up to 2.9 um, 21 of the 37 mV at each tile. The M8 pitch is therefore
# 1/24 of the distance between the two rows of tiles, and the offset puts
# a VSS and a VDD strap 0.5 um either side of every tile's middle row, as
# close as M8's spacing of 1.0 um beside wide wires allows.
set tile_middles {}
foreach inst [instances_of vue_tile] {
  set box [$inst getBBox]
  lappend tile_middles [expr {([$box yMin] + [$box yMax]) / 2}]
}
set tile_middles [lsort -integer -unique $tile_middles]
set m8_width 1.600
set m8_spacing 1.000
set m8_pitch [expr {[microns [expr {[lindex $tile_middles end] - [lindex $tile_middles 0]}]] / 24.0}]
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
# The offset places the centre of the pair's first strap (VSS here, then
# VDD above it).
set m8_first [expr {[microns [lindex $tile_middles 0]] - $m8_spacing / 2 - $m8_width / 2 - $core_bottom}]
set m8_offset [expr {$m8_first - floor($m8_first / $m8_pitch) * $m8_pitch}]
puts [format "flow: M8 straps at a %.3f um pitch from %.3f um, tile middles at %s um" $m8_pitch $m8_offset \
  [lmap middle $tile_middles {format %.3f [microns $middle]}]]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 4.000 -spacing 1.400 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Default via arrays break the V6 spacing rule and the M8/M9 wire rules,
# so the cuts get the pitches that pass them.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are their M5 straps, which the M8 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -orient {R0 MY MX R180} \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

# The kit gives M8 and M9 no resistance, and the drop analysis stops
# without one. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

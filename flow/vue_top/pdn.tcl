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
# M8 carries the engine's supply rows (supply_rows.tcl): VDD through
# every tile's middle row and VSS half a pitch away, 1.6 um wide, at the
# rows where the partitions have their supply pins.
source $flow_dir/common/supply_rows.tcl
set m8_spacing [expr {$supply_row_pitch / 2 - $supply_row_width}]
foreach inst [instances_of vue_tile] {
  set box [$inst getBBox]
  set rows [expr {([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $supply_row_origin) / $supply_row_pitch}]
  if {abs($rows - round($rows)) > 1e-6} {
    error "grid: the middle of [$inst getName] is not on a VDD supply row"
  }
}
# The stripe's first strap is VSS, and the offset is its centre line.
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set m8_first [expr {$supply_row_origin - $supply_row_pitch / 2 - $core_bottom}]
set m8_offset [expr {$m8_first - floor($m8_first / $supply_row_pitch) * $supply_row_pitch}]
puts [format "flow: M8 straps at a %.3f um pitch from %.3f um" $supply_row_pitch $m8_offset]
add_pdn_stripe -grid top -layer M8 -width $supply_row_width -spacing $m8_spacing -pitch $supply_row_pitch -offset $m8_offset
# M9 is 4 um wide, as wide as its outer straps fit inside the die, with its
# centres where the 1.6 um straps had them, so the bumps still land on it.
add_pdn_stripe -grid top -layer M9 -width 4.000 -spacing 1.400 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Default via arrays break the V6 spacing rule and the M8/M9 wire rules,
# so the cuts get the pitches that pass them. A stack from M5 to M8 lands
# on M6 across that layer's direction, where the deck allows at most
# 0.64 um, so its arrays keep to eight rows (0.60 um) on every cut layer
# and stay inside each other's landings.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the pieces of their M5 straps under the M8 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -orient {R0 MY MX R180} \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# The kit gives M8 and M9 no resistance, and the drop analysis stops
# without one. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

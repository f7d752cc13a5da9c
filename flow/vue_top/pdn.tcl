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
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 3.800 -pitch $mesh_pitch -offset 2.0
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

# vue_tile power grid: M1/M2 rails, M5 straps whose pieces at the
# engine's supply rows are the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply runs across them on M4; the M5 straps pass over and
# take a via at every crossing.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# supply pins
# A VDD row runs through the tile's middle, so every mirrored copy keeps
# its pins under the top's straps of their net.
source $flow_dir/common/supply_rows.tcl
set die [[ord::get_db_block] getDieArea]
set supply_first_row [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

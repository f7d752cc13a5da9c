# power grid stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

load_stage 1_floorplan
source $flow_dir/$level/pdn.tcl
pdngen
if {[info exists supply_first_row]} {
  pin_supply_rows $supply_first_row
}
if {[info exists partitions]} {
  check_partition_supply_pins M8
}
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_grid

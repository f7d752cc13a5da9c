# power grid stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

load_stage 1_floorplan
source $flow_dir/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_grid

# placement stage: timing-driven global placement, repair, legalization

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

load_stage 3_scan
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# Every switching port gets its own buffer, which sign-off asks for.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_utilization placed
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 4_place 1

# ECO stage: the level's scripted repair on the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

set ::clock_tree_built 1
load_stage 7_route
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M5 -clock M2-M5

source $flow_dir/$level/eco.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "flow: timing after the ECO, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
check_antennas
save_stage 8_eco 1

# clock arrivals without derates, as the plan budgets them
unset_timing_derate
report_clock_insertion eco
report_sram_clocks

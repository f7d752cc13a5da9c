# clock tree stage: tree, SRAM clocks on the leaves, timing repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

load_stage 4_place
source $flow_dir/$level/clock.tcl

set srams [detach_macro_clocks $macro_clock_pin]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
if {[info exists clock_root_offset]} {
  root_buffer_to_clock_pin clk $clock_root_offset
}
if {[info exists macro_clock_buffer]} {
  buffer_macro_clocks $srams $macro_clock_pin $macro_clock_buffer
  detailed_placement
} else {
  attach_macro_clocks $srams $macro_clock_pin
}

# Port delays count from the registers' mean clock arrival, which the
# constraints can only give once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists macro_clock_buffer]} {
  feed_macro_clocks $macro_clock_reach
}
report_clock_skew

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_utilization clock
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 5_clock 1

unset_timing_derate
report_clock_insertion clock

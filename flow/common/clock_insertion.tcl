# clock insertion of a saved stage at one corner, without derates

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

# One corner a session, since the timer's paths carry only the first.
set corner [flow_setting FLOW_CORNER SS]
set stage [flow_setting FLOW_INSERTION_STAGE 5_clock]
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
unset_timing_derate
report_clock_insertion "$stage $corner"

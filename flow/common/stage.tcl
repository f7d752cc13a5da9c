# settings common to every stage

source $flow_dir/common/kit.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/scan_procs.tcl
source $flow_dir/common/spares.tcl

set level [flow_setting FLOW_LEVEL]
set variant [flow_setting FLOW_VARIANT released]
set results_dir [flow_setting FLOW_RESULTS]
file mkdir $results_dir
source $flow_dir/$level/setup.tcl
set hooks [flow_setting FLOW_HOOKS none]
if {$hooks ne "none"} {
  source $hooks
}
set_thread_count [flow_setting FLOW_THREADS 4]

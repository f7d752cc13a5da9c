# routing stage: global route with timing repair, or detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

set step [flow_setting FLOW_ROUTE_STEP global]
set ::clock_tree_built 1

# Signals stay off M1, which holds the cells' pins and the rails. The
# adjustments leave room on M2 for pin access and on M5 for the straps.
proc set_route_layers {} {
  set_routing_layers -signal M2-M5 -clock M2-M5
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.20
}

proc report_stage_timing {label} {
  puts "flow: $label timing"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

if {$step eq "global"} {
  load_stage 5_clock
  source $flow_dir/$level/clock.tcl
  set_propagated_clock [all_clocks]
  set_route_layers

  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $results_dir/6_global_congestion.rpt
  estimate_parasitics -global_routing
  report_stage_timing "global route, before repair"

  # repair on global routes
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $results_dir/6_global_congestion_repaired.rpt
  global_connect

  estimate_parasitics -global_routing
  report_utilization routed
  report_stage_timing "global route, after repair"
  check_antennas
  write_guides $results_dir/6_global.guide
  save_stage 6_global
  exit
}

if {$step ne "detailed"} {
  error "route: FLOW_ROUTE_STEP must be global or detailed, not $step"
}

load_stage 6_global
set_propagated_clock [all_clocks]
set_route_layers
read_guides $results_dir/6_global.guide

detailed_route -output_drc $results_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
save_stage 7_route 1

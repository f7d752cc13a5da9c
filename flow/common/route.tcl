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

  # A placement blockage holds no cell pins, so the router may fill its
  # vertical tracks. The tile's SRAM pin channels need that many.
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.0
    }
  }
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

# Sign-off bounds the slew at clock pins at the typical corner. Drivers of
# clock nets whose pins exceed the bound here, at the slow corner, get the
# next larger cell of their family, several rounds if need be.
proc next_drive {master} {
  global dont_use_cells
  if {![regexp {^([A-Za-z]+)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> family drive flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_${flavour}\$" $name -> size]} {
      continue
    }
    set banned 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned && $size > $drive && ($best eq "" || $size < $best_drive)} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

proc upsize_clock_drivers {limit} {
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach pin [get_pins -hierarchical {*/CLK */clk}] {
      if {[get_property $pin slew_max] > $limit} {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set master [get_property [get_cells $name] ref_name]
      set bigger [next_drive $master]
      if {$bigger ne ""} {
        replace_cell $name $bigger
        incr resized
      }
    }
    puts "flow: clock slew round $round, [dict size $drivers] drivers over $limit ps, $resized resized"
    if {$resized == 0} {
      break
    }
    estimate_parasitics -global_routing
  }
}

if {$step eq "global"} {
  load_stage 5_clock
  source $flow_dir/$level/clock.tcl
  set_propagated_clock [all_clocks]
  set_route_layers
  set clock_slew_limit 85

  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $results_dir/6_global_congestion.rpt
  estimate_parasitics -global_routing
  report_stage_timing "global route, before repair"

  # repair on global routes
  global_route -start_incremental
  upsize_clock_drivers $clock_slew_limit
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
reroute_marked_nets $results_dir/7_route_drc.rpt
check_antennas
save_stage 7_route 1

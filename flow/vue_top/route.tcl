# vue_top routing stage: global route with timing repair, or detailed route

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl
source $flow_dir/vue_top/htree.tcl

set step [flow_setting FLOW_ROUTE_STEP global]
set ::clock_tree_built 1
set hold_margin 10

proc report_stage_timing {label} {
  puts "flow: $label timing"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

if {$step eq "global"} {
  load_stage 5_clock
  set_propagated_clock [all_clocks]
  set_route_layers

  # Overflow is reported rather than fatal, so that the congestion report
  # is written and read before the detailed route. The router writes no
  # report when nothing overflows, so an old one must not stay behind.
  file delete -force $results_dir/6_global_congestion.rpt $results_dir/6_global_congestion_repaired.rpt
  global_route -congestion_iterations 100 -verbose -allow_congestion \
    -congestion_report_file $results_dir/6_global_congestion.rpt
  estimate_parasitics -global_routing
  report_stage_timing "global route, before repair"

  # Hub branch root, on the global routes
  # The placement estimate put the hub's tap within 5 ps of the tiles', and
  # extraction 26 ps after them: the hub's leg is 206 um of wire against a
  # tile's 128. The root's size is therefore chosen again on the routes.
  set tiles [instances_of vue_tile]
  set hub [lindex [instances_of vue_hub] 0]
  set hub_root [[ord::get_db_block] findInst clk_hub_root]
  unset_dont_touch [$hub_root getName]
  unset_timing_derate
  set best ""
  foreach master $hub_root_candidates {
    $hub_root swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -global_routing
    set mismatch [tap_mismatch]
    puts [format "flow: hub branch root %s on global routes, hub tap %.1f ps from the tiles' mean" $master $mismatch]
    if {$best eq "" || $mismatch < $best_mismatch} {
      set best $master
      set best_mismatch $mismatch
    }
  }
  $hub_root swapMaster [[ord::get_db] findMaster $best]
  set_dont_touch [$hub_root getName]
  puts "flow: hub branch root is $best"
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing

  # repair on global routes
  global_route -start_incremental
  repair_design
  repair_timing -setup
  hold_hub_ports_at_mean
  repair_hold $hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $results_dir/6_global_congestion_repaired.rpt
  global_connect

  estimate_parasitics -global_routing
  report_top_utilization routed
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

# Tracks over mirrored partitions
# A partition's pins sit on its own tracks, 12 nm into a 48 nm pitch. In a
# copy mirrored across x (MY, R180) the M5 pins then land 36 nm into the
# pitch, half a track off the top's M5 tracks, and likewise the M4 pins of a
# copy mirrored across y (MX, R180). The router finds no way into such pins,
# so each mirrored copy gets a second set of tracks of that layer over its
# own span, through its pins. The partition closes M4 and M5 everywhere but
# at its pins, so these tracks carry nothing else. A copy whose pins already
# lie on the top's tracks gets none.
proc add_mirrored_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set added {}
  foreach inst [block_instances] {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    foreach {layer_name axis mirrored} {M5 x {MY R180} M4 y {MX R180}} {
      if {[lsearch -exact $mirrored $orient] < 0} {
        continue
      }
      set grid [$block findTrackGrid [$tech findLayer $layer_name]]
      if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
        set low [$box xMin]
        set span [$box dx]
      } else {
        lassign [$grid getGridPatternY 0] origin count step
        set low [$box yMin]
        set span [$box dy]
      }
      set offset [expr {($low + $span - $origin) % $step}]
      if {$offset == $origin % $step} {
        continue
      }
      set first [expr {$low - ($low % $step) + $offset}]
      if {$first < $low} {
        incr first $step
      }
      set tracks [expr {($low + $span - $first) / $step + 1}]
      if {[lsearch -exact $added [list $layer_name $first $tracks]] >= 0} {
        continue
      }
      lappend added [list $layer_name $first $tracks]
      if {$axis eq "x"} {
        $grid addGridPatternX $first $tracks $step
      } else {
        $grid addGridPatternY $first $tracks $step
      }
      puts [format "flow: %s %s gets %d %s tracks from %.3f" [$inst getName] $orient $tracks $layer_name [microns $first]]
    }
  }
}
add_mirrored_tracks

detailed_route -output_drc $results_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
save_stage 7_route 1

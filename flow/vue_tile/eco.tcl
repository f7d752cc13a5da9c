# vue_tile ECO: timing repair on extracted parasitics

# A routed tile that meets setup and hold is kept as routed.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "flow: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0} {
  # Only new and resized cells may move, so the rest of the routing stands.
  set before [cell_places]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin 5
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
    }
  }
  unroute_changed_nets $before
  global_route -end_incremental
  global_connect

  detailed_route -droute_end_iter 64 -verbose 1
}

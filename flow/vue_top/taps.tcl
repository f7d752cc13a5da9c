# clock arrivals at the partitions' clock pins on the final top, extracted,
# without derate

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl
source $flow_dir/vue_top/htree.tcl

set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
foreach corner {slow fast typical} {
  read_spef -corner $corner $results_dir/final.spef
}
unset_timing_derate

set tiles [instances_of vue_tile]
set hub [lindex [instances_of vue_hub] 0]
foreach corner {slow fast} {
  set arrivals [tap_arrivals $corner]
  dict for {name value} $arrivals {
    puts [format "clock: %s tap %s %.1f ps" $corner $name $value]
  }
  lassign [statistics [dict values $arrivals]] mean low high spread
  set tiles_mean [lindex [statistics [lrange [dict values $arrivals] 0 3]] 0]
  puts [format "clock: %s taps %.1f .. %.1f ps, spread %.1f ps, hub %+.1f ps from the tiles' mean" \
          $corner $low $high $spread [expr {[dict get $arrivals u_hub] - $tiles_mean}]]
}
puts "clock: hub branch root [[[[ord::get_db_block] findInst clk_hub_root] getMaster] getName]"

# register clock slew, extracted
report_register_clock_slews

# vue_top ECO stage: the hub branch's root sized on extracted parasitics

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl
source $flow_dir/vue_top/htree.tcl

set ::clock_tree_built 1
load_stage 7_route
set_propagated_clock [all_clocks]
set_route_layers
set block [ord::get_db_block]

# Extraction of the routed top
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_eco_routed.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $results_dir/8_eco_routed.spef
}
unset_timing_derate

# Hub branch root
# Neither estimate of the hub's 206 um branch matches extraction: on the
# global routes the stage's pick put the hub's tap about 19 ps after the
# tiles' mean at SS. Each size is therefore judged again on the extracted
# wires, which stay valid for the nets around it, since only the cell
# changes.
set tiles [instances_of vue_tile]
set hub [lindex [instances_of vue_hub] 0]
set hub_root [$block findInst clk_hub_root]
set routed_master [[$hub_root getMaster] getName]
unset_dont_touch [$hub_root getName]
set best ""
foreach master $hub_root_candidates {
  replace_cell [$hub_root getName] $master
  set mismatch [tap_mismatch]
  puts [format "flow: hub branch root %s on extracted wires, hub tap %.1f ps from the tiles' mean" $master $mismatch]
  if {$best eq "" || $mismatch < $best_mismatch} {
    set best $master
    set best_mismatch $mismatch
  }
}
replace_cell [$hub_root getName] $best
puts "flow: hub branch root is $best, routed with $routed_master"

# Legalize and route again
# A wider cell may push its neighbours in the centre square. Every net of a
# cell that moved, and both nets of the root, lose their wires and are
# routed again.
if {$best ne $routed_master} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  $hub_root setPlacementStatus PLACED
  detailed_placement
  $hub_root setPlacementStatus FIRM
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ne $hub_root && [dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
    if {$inst ne $hub_root} {
      puts "flow: [$inst getName] moved by legalization"
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "flow: [dict size $touched] nets routed again"
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $results_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set_dont_touch [$hub_root getName]

# Threshold recovery
# Repair on the global routes reaches for SLVT buffers wherever they are
# fastest, and the top came out with 31% of its cells in SLVT against 28%.
# Most of them sit on station hops with a half period to spare. On the
# extracted wires, with the derates back, every SLVT cell off the clock
# nets whose pins all keep this much setup slack takes its LVT twin, which
# has the same layout, so nothing is routed again. Where a path then falls
# under the repair's margin, or under the slack it had before if that was
# less, the swapped cells on it go back, in rounds. Release 1.1 took back
# all 1,028 cells because the worst path stood at 5.1 ps before any swap.
set recovery_slack 60.0
set recovery_margin 10.0
read_constraints
set_propagated_clock [all_clocks]
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set floor [expr {min($recovery_margin, $before)}]
set recovered [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  set twin "[string range $master 0 end-2]L"
  if {$on_clock || [[ord::get_db] findMaster $twin] eq "NULL"} {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq "" || $worst < $recovery_slack} {
    continue
  }
  dict set recovered [$inst getName] $master
}
dict for {name master} $recovered {
  replace_cell $name "[string range $master 0 end-2]L"
}
set swapped [dict size $recovered]
set restored 0
for {set round 0} {$round < 10} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup >= $floor - 0.05} {
    break
  }
  set back {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $floor \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $recovered $name] && $name ni $back} {
        lappend back $name
      }
    }
  }
  if {$back eq {}} {
    set back [dict keys $recovered]
  }
  foreach name $back {
    replace_cell $name [dict get $recovered $name]
    dict unset recovered $name
    incr restored
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "flow: %d of %d SLVT cells with %.0f ps of slack kept their LVT twins, worst setup %.1f ps (%.1f before)" \
        [dict size $recovered] $swapped $recovery_slack $setup $before]
if {$setup < $floor - 0.05} {
  dict for {name master} $recovered {
    replace_cell $name $master
  }
  puts "flow: threshold recovery taken back, since setup stayed under [format %.1f $floor] ps"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

check_antennas
save_stage 8_eco 1

# hand-off views of one level from its final database: the LEF abstract,
# the timing view of one corner, or the constraints of one mode as read

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

set view [flow_setting FLOW_VIEW]
set handoff_dir [flow_setting FLOW_HANDOFF]
file mkdir $handoff_dir

# LEF abstract
# Every layer that the level uses is closed over its outline, as for the
# partitions' own views. The engine's supply pins are rebuilt from the
# straps of the named layers: the grid leaves only short stubs at the die
# edge as pins on M1, M2 and M8, which would invite a connection to the
# rails.
if {$view eq "lef"} {
  read_db $results_dir/final.odb
  set block [ord::get_db_block]
  set supply_layers [flow_setting FLOW_SUPPLY_PIN_LAYERS none]
  if {$supply_layers ne "none"} {
    foreach net_name {VDD VSS} {
      set bterm [$block findBTerm $net_name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      set count 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} {
            continue
          }
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr count
        }
      }
      if {$count == 0} {
        error "handoff: no $net_name strap on $supply_layers"
      }
      puts "flow: $net_name pins on $count straps of $supply_layers"
    }
  }
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  puts "flow: wrote $handoff_dir/$design.lef"
  exit
}

# Timing view of one corner
# One corner a session, on the parasitics that sign-off extracted. The
# driving cell is dropped while the constraints are read, because the model
# would count it into every arc; the partitions' files leave it out on
# their own when abstract_views is set.
if {$view in {SS TT FF}} {
  foreach file [corner_libraries $view] {
    read_liberty $file
  }
  read_db $results_dir/final.odb
  read_spef [flow_setting FLOW_SPEF]
  set ::abstract_views 1
  set ::clock_tree_built 1
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc [flow_setting FLOW_SDC]
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view -cell_name $design $handoff_dir/${design}_$view.lib
  puts "flow: wrote $handoff_dir/${design}_$view.lib"
  exit
}

# Constraints of one mode
# Written as read at SS and FF together, so that the port delays name the
# register nearest the mean clock arrival at both corners, and the file
# needs no helper to be read again.
if {$view ni {func shift}} {
  error "handoff: FLOW_VIEW must be lef, SS, TT, FF, func or shift, not $view"
}
define_corners slow fast
foreach {corner libraries} {slow SS fast FF} {
  foreach file [corner_libraries $libraries] {
    read_liberty -corner $corner $file
  }
}
read_db $results_dir/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner [flow_setting FLOW_SPEF]
}
set ::clock_tree_built 1
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $handoff_dir/$design.$view.sdc
puts "flow: wrote $handoff_dir/$design.$view.sdc"

# partition views: the LEF abstract, or the timing view of one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

set source_stage [flow_setting FLOW_ABSTRACT_SOURCE 4_place]
set view [flow_setting FLOW_VIEW]
set views_dir [flow_setting FLOW_VIEWS]
file mkdir $views_dir

if {$view eq "lef"} {
  read_physical_libraries
  read_db $results_dir/$source_stage.odb
  # Every layer that the partition uses is closed over its whole area, so
  # the top routes above M5 only. Pins and the M5 supply straps stay open.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "flow: wrote $views_dir/$design.lef from $source_stage"
  exit
}

# One corner a session. With several corners loaded every view gets the
# slow clock-to-output, which would hide hold misses at the top.
if {$view ni {SS TT FF}} {
  error "abstract: FLOW_VIEW must be lef, SS, TT or FF, not $view"
}
foreach file [corner_libraries $view] {
  read_liberty $file
}
read_db $results_dir/$source_stage.odb

# The constraints leave out the driving cell when abstract_views is set,
# because the timing model would count it into every arc.
set ::abstract_views 1
set tree_built [expr {$source_stage in {5_clock final}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$source_stage eq "final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/view_$view.spef
  read_spef $results_dir/view_$view.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
puts "flow: wrote $views_dir/${design}_$view.lib from $source_stage"

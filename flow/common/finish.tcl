# finish stage: fill, final database, DEF and netlist, then extracted timing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

set source_stage [flow_setting FLOW_FINISH_SOURCE 7_route]
set ::clock_tree_built 1
load_stage $source_stage
set_propagated_clock [all_clocks]

# Fill goes by the Vt of its neighbours, so every flavour is offered.
set fill_cells {}
foreach master $fill_masters {
  foreach flavour {R L SL} {
    lappend fill_cells [regsub {_R$} $master "_$flavour"]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_utilization final

# The database and DEF are written before extraction, which would drop the
# router's patches from them.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
puts "flow: saved final from $source_stage"

# extracted timing; the kit has one set of RC rules, so both corners read
# the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final.spef
}

puts "flow: final timing, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

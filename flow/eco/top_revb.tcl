# Revision B's top: release 1.2's final DEF read with the ECO hub's LEF
# abstract and written again. The top's cells, wires and pins are release
# 1.2's; the layout tool writes the members of the hub link group in
# another order, which is all that differs in the file.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/procs.tcl

set results_dir [flow_setting FLOW_RESULTS]
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach master {vue_tile vue_hub} {
  read_lef [flow_setting FLOW_VIEW_$master]
}
read_def [flow_setting FLOW_TOP_DEF]
write_def $results_dir/final.def
puts "flow: wrote $results_dir/final.def"

# picture of the placed top, from its DEF and the partitions' abstracts

source [file dirname [file dirname [file normalize [info script]]]]/common/kit.tcl

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master {vue_tile vue_hub} {
  read_lef $::env(FLOW_ABSTRACTS)/$master/$master.lef
}
read_def $::env(FLOW_RESULTS)/4_place.def

# cells and macros only; the mesh would cover them
set hidden {}
foreach kind {Signal Clock Power Ground} {
  lappend hidden -display_option [list Nets/$kind false]
}
save_image -resolution 0.25 {*}$hidden $::env(FLOW_RESULTS)/4_place.png

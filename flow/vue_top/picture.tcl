# picture of the top from one stage's DEF and the partitions' abstracts

source [file dirname [file dirname [file normalize [info script]]]]/common/kit.tcl

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master {vue_tile vue_hub} {
  read_lef $::env(FLOW_ABSTRACTS)/$master/$master.lef
}
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "final"}]
read_def $::env(FLOW_RESULTS)/$stage.def

# signal and clock wires over the cells; the mesh would hide them
set hidden {}
foreach kind {Power Ground} {
  lappend hidden -display_option [list Nets/$kind false]
}
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) {*}$hidden $::env(FLOW_PICTURE)

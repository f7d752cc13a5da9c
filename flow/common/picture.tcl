# picture of a routed partition, from its final DEF

source [file dirname [file dirname [file normalize [info script]]]]/common/kit.tcl

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_RESULTS)/final.def

# signal and clock wires over the cells; the supply would hide them
set options {}
foreach kind {Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) {*}$options $::env(FLOW_PICTURE)

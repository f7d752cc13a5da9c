# picture of the ECO hub from its final DEF, with the cells that the ECO
# added highlighted (FLOW_ECO_CELLS lists them, one name a line)

source [file dirname [file dirname [file normalize [info script]]]]/common/kit.tcl

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_RESULTS)/final.def

set handle [open $::env(FLOW_ECO_CELLS)]
set count 0
foreach line [split [read $handle] "\n"] {
  set name [lindex $line 0]
  if {$name eq ""} {
    continue
  }
  select -type Inst -name $name -highlight 0
  incr count
}
close $handle
puts "picture: $count new cells highlighted"

set options {}
foreach kind {Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) {*}$options $::env(FLOW_PICTURE)

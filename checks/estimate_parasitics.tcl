# Placement-based parasitics of one level, written as SPEF for flat timing
# until the extracted ones exist. Settings come from the environment:
# CHECK_DEF, CHECK_LEFS (technology LEF first), CHECK_SPEF and, at the
# top, CHECK_LIBS with the partitions' slow views.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/kit_libraries.tcl

if {[catch {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  foreach lef [setting CHECK_LEFS] {
    read_lef $lef
  }
  read_def [setting CHECK_DEF]

  # Liberty gives the pin capacitances that the estimate drives.
  set libraries [kit_libraries SS]
  if {[info exists ::env(CHECK_LIBS)]} {
    lappend libraries {*}$::env(CHECK_LIBS)
  }
  foreach file $libraries {
    read_liberty $file
  }

  # wire resistance and capacitance as the layout flow sets them
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file [setting CHECK_SPEF]
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
if {![file exists [setting CHECK_SPEF]] || [file size [setting CHECK_SPEF]] == 0} {
  puts "error: no SPEF written"
  puts FAIL
  exit 1
}
puts PASS

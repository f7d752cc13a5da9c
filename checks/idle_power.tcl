# Standard-cell power of the flat engine in one window of simulated activity

source $::env(CHECK_SETTINGS)
source [file dirname [file normalize [info script]]]/flat_design.tcl

if {[catch {
  load_flat_design

  # Each line of the activity file is a pin or port, toggles per cycle and
  # the share of time high.
  set annotated 0
  set missing 0
  set handle [open $activity_file]
  while {[gets $handle line] >= 0} {
    lassign $line kind name activity duty
    if {$kind eq "port"} {
      set_power_activity -input_ports [get_ports $name] -activity $activity -duty $duty
      incr annotated
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      incr missing
      continue
    }
    set_power_activity -pins $pin -activity $activity -duty $duty
    incr annotated
  }
  close $handle
  figure annotated $annotated
  figure missing $missing

  report_power -digits 6 > $report_dir/power_$window.txt
  report_power -digits 6
} message]} {
  puts "error: $message"
  exit 1
}

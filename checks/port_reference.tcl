# Clock arrival of named registers at one corner in one mode, with the
# partitions as their timing views, as the top's sign-off times it

source $::env(CHECK_SETTINGS)
source [file dirname [file normalize [info script]]]/flat_design.tcl

proc arrival_of {pin} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  set times [dict values [dict get $rising clk]]
  if {[llength $times] != 1} {
    error "[llength $times] corners loaded, expected one"
  }
  return [sta::time_sta_ui [lindex $times 0]]
}

if {[catch {
  foreach file [kit_libraries $corner] {
    read_liberty $file
  }
  foreach file $views {
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  link_design $top
  foreach {instance spef} $parasitics {
    if {$instance ne "."} {
      error "the top alone is read here, not $instance"
    }
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  figure register_mean [mean_clock_arrival clk]

  foreach name $named {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "$name matches [llength $pin] pins"
    }
    figure named_arrival [arrival_of $pin]
  }
} message]} {
  puts "error: $message"
  exit 1
}

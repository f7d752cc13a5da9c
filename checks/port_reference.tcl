# The port budgets' reference register at one corner in one mode, with the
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

proc worst {check args} {
  set path_end [find_timing_paths -path_delay $check {*}$args]
  if {$path_end eq ""} {
    error "no $check path $args"
  }
  return [get_property $path_end slack]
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

  # the constraints' own choice
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "the constraints chose [llength $chosen] reference registers"
  }
  figure register_mean [mean_clock_arrival clk]
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  puts "reference [get_full_name $reference]"
  figure reference_arrival [arrival_of $reference]

  # registers named by constraint files as read or written
  foreach name $named {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "$name matches [llength $pin] pins"
    }
    figure named_arrival [arrival_of $pin]
  }

  # ingress and egress paths
  set groups [dict create \
    ingress_in [get_ports {in_valid in_data*}] ingress_out [get_ports in_ready] \
    egress_in [get_ports out_ready] egress_out [get_ports {out_valid out_data*}] \
    reset_in [get_ports rst_n]]
  set checks [expr {$corner eq "SS" ? {max min} : {min}}]
  dict for {group ports} $groups {
    set side [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach check $checks {
      figure ${group}_$check [worst $check $side $ports]
    }
  }
} message]} {
  puts "error: $message"
  exit 1
}

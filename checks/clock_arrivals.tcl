# Clock arrivals of the flat engine at one corner, without derate

source $::env(CHECK_SETTINGS)
source [file dirname [file normalize [info script]]]/flat_design.tcl

# Latest arrival of one clock edge at a pin, less the edge's own time.
proc pin_latency {pin edge edge_time} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set iterator [$vertex path_iterator $edge max]
  while {[$iterator has_next]} {
    set arrival [sta::time_sta_ui [[$iterator next] arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $iterator finish
  if {$latest eq ""} {
    return ""
  }
  return [expr {$latest - $edge_time}]
}

# Leaf pins on a net, through every level of the hierarchy
proc leaf_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

if {[catch {
  load_flat_design
  # The targets are stated without derate, which the timing checks carry.
  unset_timing_derate
  worst_slack -max

  set clock [get_clocks clk]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  # Pins that the clock port drives with no cell between, through the
  # hierarchy. Once the tree stands, no register or tap is among them.
  set on_port_net [dict create]
  foreach pin [leaf_pins [get_nets [get_full_name [get_ports clk]]]] {
    dict set on_port_net [get_full_name $pin] 1
  }

  # every register of every level
  # A register whose gate enable is tied off in the flat netlist (the tied
  # column links of tiles 0 and 3) gets no clock at all, and is counted
  # apart.
  set latency [dict create]
  set on_port 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    # ASAP7's DFFL and SDFL flops take the falling edge.
    if {[string match {*DFFL*} $master] || [string match {SDFL*} $master]} {
      set value [pin_latency $pin fall $fall_time]
    } else {
      set value [pin_latency $pin rise 0.0]
    }
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set latency [get_full_name $pin] $value
    if {[dict exists $on_port_net [get_full_name $pin]]} {
      incr on_port
    }
  }
  figure unclocked [llength $unclocked]
  if {$unclocked ne {}} {
    puts "unclocked first [lindex $unclocked 0]"
  }
  set values [dict values $latency]
  figure registers [dict size $latency]
  figure latency_max [tcl::mathfunc::max {*}$values]
  figure latency_min [tcl::mathfunc::min {*}$values]
  figure skew [spread $values]
  figure registers_on_port_net $on_port

  # taps, the first cell inside each partition on its clk pin
  set taps {}
  foreach instance $tap_instances {
    set loads {}
    set tap_on_port 0
    foreach pin [leaf_pins [get_nets $instance/clk]] {
      if {[string match "$instance/*" [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
        set value [pin_latency $pin rise 0.0]
        if {$value eq ""} {
          error "no clock arrives at the tap [get_full_name $pin]"
        }
        lappend loads $value
        if {[dict exists $on_port_net [get_full_name $pin]]} {
          set tap_on_port 1
        }
      }
    }
    if {$loads eq {}} {
      error "no cell inside $instance on its clk pin"
    }
    set tap [tcl::mathfunc::max {*}$loads]
    lappend taps $tap
    figure tap_$instance $tap
    figure tap_on_port_net_$instance $tap_on_port
  }
  figure tap_spread [spread $taps]

  # registers on the engine's port paths, all inside the hub
  set inputs [get_ports $port_inputs]
  set outputs [get_ports $port_outputs]
  set port_registers {}
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      set name [get_full_name $pin]
      if {[dict exists $latency $name]} {
        dict set port_registers $name [dict get $latency $name]
      }
    }
  }
  if {[dict size $port_registers] == 0} {
    error "no register on the port paths"
  }
  set values [dict values $port_registers]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set window 0.0
  set outside ""
  set elsewhere 0
  dict for {name value} $port_registers {
    if {abs($value - $mean) > $window} {
      set window [expr {abs($value - $mean)}]
      set outside $name
    }
    if {![string match "$hub_instance/*" $name]} {
      puts "port register outside the hub: $name"
      incr elsewhere
    }
  }
  figure port_registers [dict size $port_registers]
  figure port_registers_outside_hub $elsewhere
  figure port_mean $mean
  figure port_window $window
  puts "port register farthest from the mean: $outside"
} message]} {
  puts "error: $message"
  exit 1
}

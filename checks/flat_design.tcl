# The engine linked flat from each level's netlist, with each level's
# parasitics on its own instances, at one corner and in one mode. The
# settings file names: corner, netlists, top, parasitics (instance and SPEF
# pairs, "." for the top) and sdc.

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/kit_libraries.tcl

proc load_flat_design {} {
  global corner netlists top parasitics sdc
  foreach file [kit_libraries $corner] {
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  link_design $top

  foreach {instance spef} $parasitics {
    if {$instance eq "."} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }

  # The constraints take their port delays from the registers' mean clock
  # arrival, which needs the tree to count as built.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc figure {name value} {
  puts [format "figure %s %.1f" $name $value]
}

# Rising clock arrival of every top register at one corner, with the
# partitions as their timing views

source $::env(CHECK_SETTINGS)
source $checks_dir/flat_design.tcl

if {[catch {
  foreach file [concat [kit_libraries $corner] $views] {
    read_liberty $file
  }
  foreach file $netlists {
    read_verilog $file
  }
  link_design $top
  read_spef [lindex $parasitics 1]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  foreach pin [all_registers -clock_pins] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising clk]} {
      set times [dict values [dict get $rising clk]]
      puts [format "arrival %s %.3f" [get_full_name $pin] [sta::time_sta_ui [lindex $times 0]]]
    }
  }
} message]} {
  puts "error: $message"
  exit 1
}

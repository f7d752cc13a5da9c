# Standard-cell power of the flat engine in one window of simulated activity

source $::env(CHECK_SETTINGS)
source [file dirname [file normalize [info script]]]/flat_design.tcl

if {[catch {
  load_flat_design

  if {[info exists vcd_file]} {
    # gate-level activity of every net, from the simulation of the netlists
    read_vcd -scope $vcd_scope $vcd_file
    puts "activity annotation"
    report_activity_annotation
    puts "end of activity annotation"
  } else {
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
  }

  report_power -digits 6 > $report_dir/power_$window.txt
  report_power -digits 6

  if {[info exists vcd_file]} {
    # cells next to the SRAMs
    # Their power rests on the SRAM's typical-only Liberty: the drivers see
    # its pin capacitance and the loads its output slew.
    set neighbours [dict create]
    set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
    foreach macro $macros {
      foreach pin [get_pins -of_objects $macro] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        foreach other [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
          set cell [get_cells -of_objects $other]
          if {[string match fakeram* [get_property $cell ref_name]]} {
            continue
          }
          dict set neighbours [get_full_name $cell] $cell
        }
      }
    }
    set total 0.0
    dict for {name cell} $neighbours {
      set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
    puts [format "figure macros %d" [llength $macros]]
    puts [format "figure sram_neighbours %d" [dict size $neighbours]]
    puts [format "figure sram_neighbour_mw %.6f" [expr {$total * 1000.0}]]
  }
} message]} {
  puts "error: $message"
  exit 1
}

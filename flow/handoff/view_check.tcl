# Worst paths of the engine at one corner in one mode, timed on the
# partitions' views or flat, and the slack of paths named by the other

source $::env(CHECK_SETTINGS)
source $checks_dir/flat_design.tcl

# Instance of a path's start at the top, or "-" for one inside a partition
proc start_name {pin} {
  set name [get_full_name $pin]
  if {[partition_of $name] ne ""} {
    return -
  }
  if {[get_ports -quiet $name] ne ""} {
    return $name
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return $name
  }
  return [get_full_name $cell]
}

proc partition_of {name} {
  global partitions
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return ""
}

# Partition pins that a path passes. On the views they are points of the
# path; flat, they are the hierarchical pins where the path crosses a
# partition's edge, found by the net on the inner side.
proc boundary_pins {path_end} {
  global kind
  set names [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
  set found {}
  if {$kind eq "views"} {
    foreach name $names {
      set instance [partition_of $name]
      if {$instance ne "" && [llength [split [string range $name [string length $instance/] end] /]] == 1} {
        lappend found $name
      }
    }
    return $found
  }
  set before ""
  foreach name $names {
    if {$before ne "" && [partition_of $before] ne [partition_of $name]} {
      foreach inner [list $before $name] {
        if {[partition_of $inner] eq ""} {
          continue
        }
        set net [get_full_name [get_nets -of_objects [get_pins $inner]]]
        if {[get_pins -quiet $net] eq ""} {
          error "no partition pin on the net $net at $inner"
        }
        lappend found $net
      }
    }
    set before $name
  }
  return $found
}

proc path_record {check path_end} {
  set end [get_full_name [get_property $path_end endpoint]]
  if {[partition_of $end] ne ""} {
    set end -
  }
  return [join [list $check [start_name [get_property $path_end startpoint]] $end [boundary_pins $path_end]] "\t"]
}

if {[catch {
  if {$kind eq "views"} {
    foreach file $views {
      read_liberty $file
    }
  }
  load_flat_design

  # worst paths, one for each endpoint
  foreach check {max min} {
    foreach path_end [find_timing_paths -path_delay $check -group_path_count $path_count -endpoint_path_count 1] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      set at_port [expr {[get_ports -quiet $start] ne "" || [get_ports -quiet $end] ne ""}]
      puts [format "worst\t%s\t%s\t%s\t%d\t%.2f" [path_record $check $path_end] $start $end $at_port \
              [get_property $path_end slack]]
    }
  }

  # paths named by the other session
  set handle [open $queries]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] check from to through
    set options [list -path_delay $check]
    if {$from ne "-"} {
      set object [get_cells -quiet $from]
      if {$object eq ""} {
        set object [get_ports $from]
      }
      lappend options -from $object
    }
    foreach pin $through {
      lappend options -through [get_pins $pin]
    }
    if {$to ne "-"} {
      lappend options -to [get_pins $to]
    }
    set path_end [find_timing_paths {*}$options]
    set slack [expr {$path_end eq "" ? "none" : [format %.2f [get_property $path_end slack]]}]
    puts "answer\t$line\t$slack"
  }
  close $handle

  # every tile copy on its own port paths
  if {$kind eq "flat"} {
    foreach instance $tiles {
      foreach direction {input output} {
        set pins {}
        foreach pin [get_pins $instance/* -filter "direction == $direction"] {
          if {[get_full_name $pin] ne "$instance/clk"} {
            lappend pins $pin
          }
        }
        foreach check {max min} {
          set path_end [find_timing_paths -path_delay $check -through $pins]
          puts [format "copy\t%s\t%s\t%s\t%.2f\t%s\t%s" $instance $direction $check [get_property $path_end slack] \
                  [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
      }
    }
  }
} message]} {
  puts "error: $message"
  exit 1
}

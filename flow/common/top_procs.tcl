# procedures of a level that places hardened partitions

proc instance_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "flow: instance $name is missing"
  }
  return $inst
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "flow: no view of $name was read"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Places a partition with the lower left corner of its outline at x y,
# which must lie on the M4 and M5 track grid. A partition's tracks then
# coincide with the top's in every orientation: the hub's outline is a
# whole number of pitches, and the tile's half a pitch more on each side,
# so its tracks mirror onto themselves.
proc place_partition {name x y orientation} {
  global track_pitch_m4m5
  if {abs($x - [snap_nearest $x $track_pitch_m4m5]) > 1e-6 || abs($y - [snap_nearest $y $track_pitch_m4m5]) > 1e-6} {
    error [format "floorplan: %s at %.3f %.3f is off the %.3f um track grid" $name $x $y $track_pitch_m4m5]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [instance_named $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
    error "floorplan: $name did not land at $x $y"
  }
  puts [format "flow: %s %s at %.3f %.3f .. %.3f %.3f" $name $orientation \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The pin of an instance on the same net as a port, or "" if there is none.
proc instance_pin_of_port {port_name inst} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      return $iterm
    }
  }
  return ""
}

# Positions on the track grid, pitch apart (dbu), outwards from centre.
proc track_slots {centre pitch count} {
  set slots {}
  for {set step 0} {[llength $slots] < $count} {incr step} {
    lappend slots [expr {$centre + $step * $pitch}]
    if {[llength $slots] < $count} {
      lappend slots [expr {$centre - ($step + 1) * $pitch}]
    }
  }
  return $slots
}

# Takes the rows out of a box, keeping the pieces beside it, and blocks
# the box for placement. A blockage alone is not enough: a soft one lets
# the legalizer in, and a hard one over the rows' taps fails the placement
# check.
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left_edge [dbu $x0]
  set right_edge [dbu $x1]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left_edge || [$box xMin] >= $right_edge || [$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    incr removed
    if {$left < $left_edge} {
      set sites [expr {($left_edge - $left) / $step}]
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $sites $step
    }
    if {$right > $right_edge} {
      set start [expr {$left + (($right_edge - $left + $step - 1) / $step) * $step}]
      set sites [expr {($right - $start) / $step}]
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $step
    }
  }
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  puts [format "flow: %d rows cleared and blocked over %.3f %.3f .. %.3f %.3f" $removed $x0 $y0 $x1 $y1]
}

# Standard cells over the area that the partitions leave to the top.
proc report_top_utilization {label} {
  global partition_halo
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set free [expr {[microns [$die dx]] * [microns [$die dy]]}]
  foreach inst [block_instances] {
    set box [$inst getBBox]
    set free [expr {$free - [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cells [standard_cell_area]
  puts [format "flow: %s top utilization %.2f%% (cells and taps %.1f um2 in %.1f um2 beside the partitions)" \
          $label [expr {100.0 * $cells / $free}] $cells $free]
}

# Centres of a supply net's straps on one layer, in dbu, across the layer's
# direction (x for a vertical layer).
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

# Bumps at pitch over the whole die, VDD and VSS alternating like a
# checkerboard. Each feeds the nearest M9 strap of its net, at the bump's
# height, and the points go to file as "net x y" in microns.
proc write_feed_points {layer_name pitch file} {
  set die [[ord::get_db_block] getDieArea]
  set straps [dict create VDD [strap_centres VDD $layer_name] VSS [strap_centres VSS $layer_name]]
  set out [open $file w]
  set count 0
  for {set i 0} {($i + 0.5) * $pitch < [microns [$die xMax]]} {incr i} {
    for {set j 0} {($j + 0.5) * $pitch < [microns [$die yMax]]} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      set x [dbu [expr {($i + 0.5) * $pitch}]]
      set best ""
      foreach centre [dict get $straps $net] {
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      if {$best eq ""} {
        error "flow: $net has no strap on $layer_name"
      }
      puts $out [format "%s %.3f %.3f" $net [microns $best] [expr {($j + 0.5) * $pitch}]]
      incr count
    }
  }
  close $out
  puts "flow: $count feed points on $layer_name written to $file"
}

# Start and end of the worst setup paths, with the distance between them.
proc report_worst_paths {corner count} {
  foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set distance ""
    set from [sta::sta_to_db_pin $start]
    set to [sta::sta_to_db_pin $end]
    if {$from ne "NULL" && $to ne "NULL"} {
      lassign [$from getAvgXY] found x0 y0
      lassign [$to getAvgXY] found x1 y1
      set distance [format "%.1f um" [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    }
    puts [format "path %8.1f ps  %s -> %s  %s" [get_property $path slack] \
            [get_full_name $start] [get_full_name $end] $distance]
  }
}

# Keeps the instances whose names match pattern (without escapes) inside a
# box that no other cell may use, together with the inverters that their
# outputs drive. Synthesis gives each flop's QN an inverter, and left
# outside, that inverter would hang a long wire on the flop.
proc fence_instances {name pattern x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set inverters 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    $group addInst $inst
    incr count
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [string match INV* [[$cell getMaster] getName]] && [$cell getGroup] eq "NULL"} {
          $group addInst $cell
          incr inverters
        }
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no instance matches $pattern"
  }
  puts [format "flow: %d cells of %s and %d inverters fenced in %.3f %.3f .. %.3f %.3f" \
          $count $pattern $inverters $x0 $y0 $x1 $y1]
}

# Every supply pin of every partition must lie under an M8 strap of its
# own net, or the partition would be fed where no stack lands.
proc check_partition_supply_pins {layer_name} {
  set block [ord::get_db_block]
  set straps [dict create]
  foreach net_name {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    dict set straps $net_name $boxes
  }
  set pins 0
  set misses 0
  foreach inst [block_instances] {
    foreach net_name {VDD VSS} {
      foreach geometry [[$inst findITerm $net_name] getGeometries] {
        lassign $geometry layer rect
        incr pins
        set covered 0
        foreach strap [dict get $straps $net_name] {
          lassign $strap x0 y0 x1 y1
          if {$x0 <= [$rect xMin] && $x1 >= [$rect xMax] && $y0 <= [$rect yMin] && $y1 >= [$rect yMax]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr misses
          if {$misses <= 5} {
            puts [format "flow: %s pin of %s at %.3f %.3f is under no %s strap of its net" $net_name [$inst getName] \
                    [microns [$rect xMin]] [microns [$rect yMin]] $layer_name]
          }
        }
      }
    }
  }
  if {$misses > 0} {
    error "grid: $misses of $pins partition supply pins lie under no $layer_name strap of their net"
  }
  puts "flow: all $pins partition supply pins lie under $layer_name straps of their net"
}

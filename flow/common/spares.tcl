# spare-cell groups for metal-only fixes

# Gates of a group besides its flops and tie. Each takes the first cell of
# its list that the level already uses in some Vt, in the Vt of the level's
# own flops.
set spare_gates {
  {NAND2x1 NAND2x2}
  {NOR2x1 NOR2x2}
  {INVx1 INVx2}
  {INVx1 INVx2}
  {BUFx2 BUFx3 BUFx4}
  {AOI21x1 OAI21x1 AOI22x1 OAI22x1 AOI211x1 OAI211x1}
  {XOR2x1 XOR2x2 XNOR2x1 XNOR2x2}
}

proc spare_cell_family {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} family
  return $family
}

# The level's flop: its most common flop master
proc spare_flop_master {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)[HL]} $name]} {
      dict incr counts $name
    }
  }
  if {[dict size $counts] == 0} {
    error "spares: the level has no flops to copy"
  }
  set best ""
  foreach name [lsort [dict keys $counts]] {
    if {$best eq "" || [dict get $counts $name] > [dict get $counts $best]} {
      set best $name
    }
  }
  return $best
}

# Masters of one group, in their order along the row: flops with the tie
# among them, so that its net stays short on both sides, then gates.
proc spare_group_masters {flop_count} {
  global spare_gates
  set db [ord::get_db]
  set flop [spare_flop_master]
  regexp {(_ASAP7_75t_\w+)$} $flop -> suffix

  set used [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set used [spare_cell_family [[$inst getMaster] getName]] 1
  }

  set flops {}
  for {set i 0} {$i < $flop_count} {incr i} {
    lappend flops [list flop$i $flop]
  }
  set chosen {}
  foreach candidates $spare_gates {
    set master ""
    foreach family $candidates {
      if {[dict exists $used $family] && [$db findMaster $family$suffix] ne "NULL"} {
        set master $family$suffix
        break
      }
    }
    if {$master eq ""} {
      set master [lindex $candidates 0]$suffix
      puts "spares: the level uses none of $candidates, so the group takes $master"
    }
    lappend chosen $master
  }

  # Each cell is named by its function (nand2, oai21), with a number where
  # a group holds two alike.
  set roles {}
  foreach master $chosen {
    lappend roles [string tolower [regsub {x[0-9]+$} [spare_cell_family $master] {}]]
  }
  set gates {}
  set seen [dict create]
  foreach master $chosen role $roles {
    if {[llength [lsearch -all $roles $role]] > 1} {
      dict incr seen $role
      set role $role[expr {[dict get $seen $role] - 1}]
    }
    lappend gates [list $role $master]
  }
  set half [expr {([llength $flops] + 1) / 2}]
  return [concat [lrange $flops 0 [expr {$half - 1}]] [list [list tie TIELOx1$suffix]] \
            [lrange $flops $half end] $gates]
}

# Intervals [a, b) with [left, right) taken out
proc spare_subtract {intervals left right} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$right <= $a || $left >= $b} {
      lappend result $interval
      continue
    }
    if {$left > $a} {
      lappend result [list $a $left]
    }
    if {$right < $b} {
      lappend result [list $right $b]
    }
  }
  return $result
}

# Row pieces as {y0 y1 origin step orient intervals}, with macros and their
# halos, placement blockages, fence regions and the given keep-out boxes
# (um) taken out. Fixed and placed cells are taken out only when asked,
# so that the area of the first call is the area that spares may use.
proc spare_rows {keep_out with_cells} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [dbu [expr {[info exists macro_halo] ? $macro_halo : 0.0}]]

  set boxes {}
  foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  if {$with_cells} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach keep $boxes {
      lassign $keep x0 ky0 x1 ky1
      if {$ky0 < $y1 && $ky1 > $y0} {
        set intervals [spare_subtract $intervals $x0 $x1]
      }
    }
    lappend rows [list $y0 $y1 [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient] $intervals]
  }
  return $rows
}

# The legal start nearest to a grid point, as {cost row x}, or "" when no
# piece within reach holds the group
proc spare_find_slot {rows x y width reach} {
  set best ""
  set index 0
  foreach row $rows {
    lassign $row y0 y1 origin step orient intervals
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy <= $reach} {
      set wanted [expr {$x - $width / 2}]
      foreach interval $intervals {
        lassign $interval a b
        set low [expr {$origin + (($a - $origin + $step - 1) / $step) * $step}]
        set high [expr {$origin + (($b - $width - $origin) / $step) * $step}]
        if {$low > $high} {
          continue
        }
        set start [expr {$origin + (($wanted - $origin) / $step) * $step}]
        set start [expr {min(max($start, $low), $high)}]
        set dx [expr {abs($start + $width / 2 - $x)}]
        if {$dx > $reach} {
          continue
        }
        set cost [expr {$dx + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $start]
        }
      }
    }
    incr index
  }
  return $best
}

# Group places on a grid of the given pitches (dbu) from half a pitch
# inside the core's lower left corner. Each grid point takes the nearest
# legal start within a third of the smaller pitch, or is skipped.
proc spare_grid_slots {rows pitch_x pitch_y width} {
  set core [[ord::get_db_block] getCoreArea]
  set reach [expr {min($pitch_x, $pitch_y) / 3}]
  set slots {}
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
      set slot [spare_find_slot $rows $x $y $width $reach]
      if {$slot eq ""} {
        continue
      }
      lassign $slot cost index start
      set row [lindex $rows $index]
      lset rows $index 5 [spare_subtract [lindex $row 5] $start [expr {$start + $width}]]
      lappend slots [list $index $start $x $y]
    }
  }
  return [list $slots $rows]
}

proc spare_count {rows step_x step_y width} {
  set height [dbu $::row_height]
  return [llength [lindex [spare_grid_slots $rows [expr {$step_x * $height}] [expr {$step_y * $height}] $width] 0]]
}

# The step (rows) from first to last whose count is the least that reaches
# wanted, the larger step on a tie, or the step of the largest count if
# none reaches it. An empty step_y makes the grid square.
proc spare_best_step {rows first last step_y width wanted} {
  set best ""
  for {set step $first} {$step <= $last} {incr step} {
    set count [spare_count $rows $step [expr {$step_y eq "" ? $step : $step_y}] $width]
    set short [expr {$count < $wanted}]
    if {$best eq ""} {
      set best [list $short $count $step]
      continue
    }
    lassign $best best_short best_count
    if {$short < $best_short || ($short == $best_short &&
        (($short == 0 && $count <= $best_count) || ($short == 1 && $count >= $best_count)))} {
      set best [list $short $count $step]
    }
  }
  return [lindex $best 2]
}

# Spare groups, each a few flops, NAND2, NOR2, two inverters, a buffer, an
# AOI or OAI and an XOR from the cells that the level uses, at a regular
# pitch over the placement area and locked before global placement. One
# TIELO drives every input of its group, clock pins included, so the group
# is off the clock tree and out of scan. Outputs stay open. Settings:
# spare_area_fraction (none: no spares), spare_flops (3) and
# spare_keep_out, boxes in um that the groups must leave free.
proc spare_place_groups {} {
  global spare_area_fraction spare_flops spare_keep_out results_dir row_height
  if {![info exists spare_area_fraction] || $spare_area_fraction <= 0} {
    return 0
  }
  set flop_count [expr {[info exists spare_flops] ? $spare_flops : 3}]
  set keep_out [expr {[info exists spare_keep_out] ? $spare_keep_out : {}}]
  set block [ord::get_db_block]
  set db [ord::get_db]

  set group [spare_group_masters $flop_count]
  set width 0
  foreach member $group {
    set width [expr {$width + [[$db findMaster [lindex $member 1]] getWidth]}]
  }
  set height [dbu $row_height]
  set group_area [expr {[microns $width] * $row_height}]
  set cell_area [standard_cell_area]
  set wanted [expr {max(1, round($spare_area_fraction * $cell_area / $group_area))}]

  # area open to spares
  set usable 0
  foreach row [spare_rows $keep_out 0] {
    foreach interval [lindex $row 5] {
      set usable [expr {$usable + [microns [expr {[lindex $interval 1] - [lindex $interval 0]}]] * $row_height}]
    }
  }

  # Pitches are whole numbers of rows. Skipped grid points make the count
  # jump as the pitch changes, so the square pitch is searched from half to
  # twice its estimate for the count that reaches the wanted one most
  # closely, and the pitch across then the same way, since a low strip
  # gets few grid rows.
  set rows [spare_rows $keep_out 1]
  set estimate [expr {max(1, round(sqrt($usable / $wanted) / $row_height))}]
  set least [expr {max(int(ceil(2.0 * $width / $height)), $estimate / 2)}]
  set step [spare_best_step $rows $least [expr {2 * $estimate}] {} $width $wanted]
  set step_x [spare_best_step $rows $step [expr {2 * $step}] $step $width $wanted]
  set pitch_x [expr {$step_x * $height}]
  set pitch_y [expr {$step * $height}]
  lassign [spare_grid_slots $rows $pitch_x $pitch_y $width] slots rows
  if {[llength $slots] == 0} {
    error "spares: no grid point has room for a group"
  }

  # cells, tie net and places
  set list [open $results_dir/spares.txt w]
  puts $list "# group cell master x y (um, lower left)"
  set group_index 0
  set largest_shift 0
  foreach slot $slots {
    lassign $slot index start grid_x grid_y
    lassign [lindex $rows $index] y0 y1 origin site_step orient
    set prefix spare_$group_index
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set x $start
    set cells {}
    foreach member $group {
      lassign $member role master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus LOCKED
      lappend cells $inst
      puts $list [format "%d %s %s %.3f %.3f" $group_index [$inst getName] $master_name [microns $x] [microns $y0]]
      set x [expr {$x + [$master getWidth]}]
    }
    # Dont-touch keeps repair from resizing or buffering the group, so each
    # tie keeps all of its group's inputs. Repair warns that these tie nets
    # hold too many pins and leaves them.
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[string match *_tie [$inst getName]] ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    set shift [expr {abs($start + $width / 2 - $grid_x) + abs(($y0 + $y1) / 2 - $grid_y)}]
    set largest_shift [expr {max($largest_shift, $shift)}]
    incr group_index
  }
  close $list

  set core [$block getCoreArea]
  set masters {}
  foreach member $group {
    lappend masters [lindex $member 1]
  }
  set spare_area [expr {$group_index * $group_area}]
  puts [format "spares: %d groups of %d cells (%s)" $group_index [llength $group] [join $masters " "]]
  puts [format "spares: pitch %.3f um across and %.3f um up from %.3f %.3f um, at most %.3f um off a grid point, %d wanted" \
          [microns $pitch_x] [microns $pitch_y] [microns [expr {[$core xMin] + $pitch_x / 2}]] \
          [microns [expr {[$core yMin] + $pitch_y / 2}]] [microns $largest_shift] $wanted]
  puts [format "spares: %.1f um2, %.2f%% of %.1f um2 of standard cells, over %.1f um2 open to them" \
          $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $usable]
  return $group_index
}

# procedures of the top's scripted clock trunk and H, and its routing layers

# Centre of a pin or port, in microns.
proc pin_centre {object} {
  if {[$object getObjectType] eq "dbBTermObj" || [string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$object getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(S?DFF|SDF|DFF)} [[$inst getMaster] getName]]
}

# Puts the rows back over a box that the floorplan cleared, by joining
# each row's west and east pieces again, and drops the box's blockage.
proc restore_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [dbu $x0] && [$box yMin] == [dbu $y0] && [$box xMax] == [dbu $x1] && [$box yMax] == [dbu $y1]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [$row getName] $row
  }
  set joined 0
  foreach name [dict keys $rows *_west] {
    set west [dict get $rows $name]
    set base [string range $name 0 end-5]
    if {![dict exists $rows ${base}_east]} {
      continue
    }
    set east [dict get $rows ${base}_east]
    set y [[$west getBBox] yMin]
    if {$y < [dbu $y0] || $y >= [dbu $y1]} {
      continue
    }
    set left [[$west getBBox] xMin]
    set right [[$east getBBox] xMax]
    set site [$west getSite]
    set orient [$west getOrient]
    set step [$west getSpacing]
    odb::dbRow_destroy $west
    odb::dbRow_destroy $east
    odb::dbRow_create $block $base $site $left $y $orient HORIZONTAL [expr {($right - $left) / $step}] $step
    incr joined
  }
  puts [format "flow: %d rows restored over %.3f %.3f .. %.3f %.3f" $joined $x0 $y0 $x1 $y1]
}

# Puts a cell with its centre near x y, on the site grid of the row below
# that point. A cell inside a fence joins the fence's group, so that the
# legalizer keeps it there.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set px [dbu $x]
  set py [dbu $y]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$py >= [$box yMin] && $py < [$box yMax] && $px >= [$box xMin] && $px < [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    error [format "flow: no row at %.3f %.3f for %s" $x $y [$inst getName]]
  }
  set box [$row getBBox]
  set step [$row getSpacing]
  set left [expr {$px - [$master getWidth] / 2}]
  set left [expr {[$box xMin] + max(0, ($left - [$box xMin]) / $step) * $step}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      if {$px >= [$fence xMin] && $px < [$fence xMax] && $py >= [$fence yMin] && $py < [$fence yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

# Clock buffers at points (microns, from the source on) ahead of the loads
# of a net. The net ends at the first buffer, each buffer drives a net of
# its own, and the last one drives the old loads. Returns the new nets.
proc insert_clock_chain {net points master prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  if {$buffer_master eq "NULL"} {
    error "flow: no cell $master"
  }
  set loads [net_loads $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set nets {}
  set input_net $net
  set index 1
  foreach point $points {
    set inst [odb::dbInst_create $block $buffer_master ${prefix}_buf_$index]
    place_near $inst {*}$point
    set output_net [odb::dbNet_create $block ${prefix}_$index]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    lappend nets $output_net
    set input_net $output_net
    incr index
  }
  foreach iterm $loads {
    $iterm connect $input_net
  }
  return $nets
}

# Points from a to b, count of them, evenly spaced and ending at b.
proc points_towards {ax ay bx by count} {
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {double($i) / $count}]
    lappend points [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
  }
  return $points
}

# Value of a Liberty table row at an index, by linear interpolation.
proc interpolate {indices values at} {
  if {$at <= [lindex $indices 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $indices]} {incr i} {
    set high [lindex $indices $i]
    if {$at <= $high} {
      set low [lindex $indices [expr {$i - 1}]]
      set share [expr {($at - $low) / ($high - $low)}]
      set a [lindex $values [expr {$i - 1}]]
      set b [lindex $values $i]
      return [expr {$a + ($b - $a) * $share}]
    }
  }
  return [lindex $values end]
}

# Clock latency inside a partition, from its timing view: the earliest and
# latest register of its clock_tree_path arcs (rise) at the given input
# slew, derates as the view was written.
proc partition_latency {master corner slew} {
  global partition_views
  set file $partition_views/$master/${master}_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> template values]} {
      error "flow: $file has no $kind on its clock"
    }
    set pattern "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> index]} {
      error "flow: $file has no table template $template"
    }
    lappend result [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $result
}

# Clock arrival (ps) at a pin, both edges' worst. With derates off, the
# early arrival is the fast corner's and the late one the slow corner's.
proc clock_arrival {pin corner} {
  if {$corner eq "slow"} {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [expr {$sum / [llength $values]}] $low $high [expr {$high - $low}]]
}

# Clock arrivals at the partitions' clock pins, without derate
proc tap_arrivals {corner} {
  global tiles hub
  set arrivals {}
  foreach inst [concat $tiles [list $hub]] {
    dict set arrivals [$inst getName] [clock_arrival [get_pins [$inst getName]/clk] $corner]
  }
  return $arrivals
}

# Largest distance, at SS and FF, of the hub's tap from the tiles' mean
proc tap_mismatch {} {
  set worst 0
  foreach corner {slow fast} {
    set arrivals [tap_arrivals $corner]
    set tiles_mean [lindex [statistics [lrange [dict values $arrivals] 0 3]] 0]
    set worst [expr {max($worst, abs([dict get $arrivals u_hub] - $tiles_mean))}]
  }
  return $worst
}

# The top routes M2 to M7 and the partitions close M1 to M5 over their
# areas, so most long wires climb to M6 and M7 over them. The trunk and the
# H keep to M6 and M7, where the clock stage estimated them. The hub links
# run up the vertical arm, where M3, M5 and M7 are the only vertical layers
# and M7 the only one over the tiles beside it. At the usual reserves 225
# gcell edges of the arm overflowed, by one track each in gcells of 14 to
# 31, so M3 and M5 keep half of them. M7 keeps none: no pin of the top lies
# on it, and the vias of the supply stacks already count as blockages.
proc set_route_layers {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.10
  set_global_routing_layer_adjustment M6 0.10
  set_global_routing_layer_adjustment M7 0.00
}

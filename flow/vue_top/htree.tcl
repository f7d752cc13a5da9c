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

# A load that a clock gate may move to or split off: a register, and with
# gate_loads_latches set also a scan lockup latch, which the derivative's
# scan stage hung on a u_config gate 85 um from it.
proc is_gate_load {inst} {
  global gate_loads_latches
  if {[is_register $inst]} {
    return 1
  }
  return [expr {[info exists gate_loads_latches] && [string match DLL* [[$inst getMaster] getName]]}]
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

# Worst rising slew at each register clock pin in one scene, as a dict of
# pin name and ps.
proc register_clock_slews {scene} {
  set slews [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes $scene $pin
    set text [sta::redirect_string_end]
    if {[regexp {\^ [-0-9.]+:([-0-9.]+)} $text all rise]} {
      dict set slews [get_full_name $pin] $rise
    }
  }
  return $slews
}

proc report_register_clock_slews {} {
  global clock_slew_limit clock_slew_target
  foreach scene {slow typical fast} {
    set slews [register_clock_slews $scene]
    set worst 0.0
    set worst_pin ""
    set over 0
    dict for {pin slew} $slews {
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
      if {$slew > $clock_slew_target} {
        incr over
      }
    }
    puts [format "clock: %s register clock slew at most %.1f ps (%s), %d of %d pins over %.0f (limit %.0f)" \
            $scene $worst $worst_pin $over [dict size $slews] $clock_slew_target $clock_slew_limit]
  }
}

# A register that placement put far from the other registers of its clock
# gate moves to their median before the tree is built. A split buffer for
# it would add a stage that only it sees: u_config's shadow bits 3 and 7
# stood 65 um from their seven siblings and came 40 ps after them, the
# latest clock pins of the engine. Their data are configuration, static
# while the engine runs, so the longer wires cost nothing. Returns the
# count moved.
proc gather_gate_registers {reach} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [net_loads $net]
    set xs {}
    set ys {}
    foreach iterm $loads {
      if {![is_register [$iterm getInst]] || [[$iterm getInst] getPlacementStatus] ne "PLACED"} {
        set xs {}
        break
      }
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 3} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    set median_x [lindex [lsort -real $xs] $middle]
    set median_y [lindex [lsort -real $ys] $middle]
    foreach iterm $loads x $xs y $ys {
      if {abs($x - $median_x) + abs($y - $median_y) <= $reach} {
        continue
      }
      set register [$iterm getInst]
      $register setLocation [dbu $median_x] [dbu $median_y]
      puts [format "flow: %s moved from %.1f %.1f to the median of %s's registers" \
              [$register getName] $x $y [$inst getName]]
      incr count
    }
  }
  return $count
}

# Clock gates of the top drive their registers directly (clock stage). Where
# some of them lie farther from the gate than reach, those get one buffer at
# their centre, so that no register hangs at the end of a long gated wire.
# A top clock gate whose registers lie far from it moves to their centre
# before the tree is built, so that the tree reaches the gate there and no
# register waits behind an extra buffer. Returns the count moved.
proc centre_gates_on_registers {reach} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [net_loads $net]
    set sum_x 0.0
    set sum_y 0.0
    set registers 0
    foreach iterm $loads {
      if {![is_gate_load [$iterm getInst]]} {
        continue
      }
      lassign [pin_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr registers
    }
    if {$registers == 0 || $registers != [llength $loads]} {
      continue
    }
    set x [expr {$sum_x / $registers}]
    set y [expr {$sum_y / $registers}]
    lassign [pin_centre [$inst findITerm GCLK]] gate_x gate_y
    set far 0
    foreach iterm $loads {
      lassign [pin_centre $iterm] load_x load_y
      if {abs($load_x - $gate_x) + abs($load_y - $gate_y) > $reach} {
        incr far
      }
    }
    if {$far == 0} {
      continue
    }
    $inst setLocation [dbu $x] [dbu $y]
    puts [format "flow: %s moved from %.1f %.1f to its %d registers' centre at %.1f %.1f" \
            [$inst getName] $gate_x $gate_y $registers $x $y]
    incr count
  }
  return $count
}

proc split_far_gate_loads {reach master} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [net_loads $net]
    set registers 0
    foreach iterm $loads {
      if {[is_gate_load [$iterm getInst]]} {
        incr registers
      }
    }
    if {$registers == 0 || $registers != [llength $loads]} {
      continue
    }
    lassign [pin_centre [$inst findITerm GCLK]] gate_x gate_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [pin_centre $iterm] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    set buffer [insert_buffer -buffer_cell $master -load_pins $far -location [list $x $y] \
                  -buffer_name clk_gate_split -net_name clk_gate_split]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
    puts [format "flow: %s drives %d of its %d registers through %s at %.1f %.1f" \
            [$inst getName] [llength $far] [llength $loads] [$buffer_inst getName] $x $y]
    incr count
  }
  return $count
}

# Feed of the port strip's rows, which have no M5 straps: M4 straps (net,
# then centre and width by strap) from reach inside the west corner to
# reach inside the east one, and M3 ties at pitch that join every rail of
# the net in the strip to those straps. In the corners the straps meet the
# grid's M5 straps, which get two more cuts beside the grid's own stack.
proc feed_port_strip {x0 x1 y_top straps reach pitch {inner {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m3 [$tech findLayer M3]
  set m4 [$tech findLayer M4]
  set via23 [$tech findVia VIA23]
  set via34 [$tech findVia VIA34]
  set via45 [$tech findVia VIA45]
  set strap_x0 [dbu [expr {$x0 - $reach}]]
  set strap_x1 [dbu [expr {$x1 + $reach}]]
  set nets [dict keys $straps]
  # M5 straps of either net that reach into the strip between the corners;
  # a tie stays clear of their via stacks
  set strip_m5 {}
  foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] <= [dbu $y_top] \
              && [$box xMin] > [dbu $x0] && [$box xMax] < [dbu $x1]} {
          lappend strip_m5 [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set strap_ys {}
    foreach {y width} [dict get $straps $net_name] {
      lappend strap_ys [dbu $y] [dbu $width]
    }
    # rails of the net that cross the strip, and the corner straps on M5
    set rail_ys {}
    set m5_xs {}
    set inner_ys {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2" && [$box yMax] <= [dbu $y_top] && [$box xMin] <= [dbu $x0] && [$box xMax] >= [dbu $x1]} {
          lappend rail_ys [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {$layer eq "M5" && [$box yMin] <= [dbu $y_top] && [$box xMax] > $strap_x0 && [$box xMin] < $strap_x1} {
          lappend m5_xs [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
    # straps that run only between the corners, over the hub's halo
    if {[dict exists $inner $net_name]} {
      foreach {y width} [dict get $inner $net_name] {
        set y [dbu $y]
        lappend strap_ys $y [dbu $width]
        lappend inner_ys $y
      }
    }
    set rail_ys [lsort -integer -unique $rail_ys]
    set m5_xs [lsort -unique $m5_xs]
    set swire [odb::dbSWire_create $net ROUTED]
    set ends $rail_ys
    foreach {y width} $strap_ys {
      lappend ends $y
      set half [expr {$width / 2}]
      set from $strap_x0
      set to $strap_x1
      if {[lsearch -exact $inner_ys $y] >= 0} {
        set from [dbu [expr {$x0 + 1.0}]]
        set to [dbu [expr {$x1 - 1.0}]]
      }
      odb::dbSBox_create $swire $m4 $from [expr {$y - $half}] $to [expr {$y + $half}] STRIPE
      # The grid trims its M5 straps to their last via, so a cut goes only
      # where the strap covers its pad.
      foreach m5 $m5_xs {
        lassign $m5 x m5_low m5_high
        if {[lsearch -exact $inner_ys $y] >= 0 && ($x < $from || $x > $to)} {
          continue
        }
        foreach dy {-117 117} {
          set cut_y [expr {$y + $dy * [dbu 0.001]}]
          if {$cut_y - [dbu 0.023] >= $m5_low && $cut_y + [dbu 0.023] <= $m5_high} {
            odb::dbSBox_create $swire $via45 $x $cut_y STRIPE
          }
        }
      }
    }
    # ties on M3 tracks, VDD and VSS two tracks apart
    set offset [expr {[lsearch -exact $nets $net_name] * [dbu 0.072]}]
    set low [tcl::mathfunc::min {*}$ends]
    set high [tcl::mathfunc::max {*}$ends]
    set ties 0
    for {set x [expr {[dbu 0.009] + int(ceil(([dbu $x0] - [dbu 0.009]) / double([dbu 0.036]))) * [dbu 0.036] + $offset}]} \
        {$x <= [dbu $x1]} {incr x [dbu $pitch]} {
      set clear 1
      foreach m5_x $strip_m5 {
        if {abs($x - $m5_x) < [dbu 0.3]} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      odb::dbSBox_create $swire $m3 [expr {$x - [dbu 0.009]}] [expr {$low - [dbu 0.017]}] \
        [expr {$x + [dbu 0.009]}] [expr {$high + [dbu 0.017]}] STRIPE
      foreach y $rail_ys {
        odb::dbSBox_create $swire $via23 $x $y STRIPE
      }
      foreach {y width} $strap_ys {
        if {[lsearch -exact $inner_ys $y] >= 0 && ($x < [dbu [expr {$x0 + 1.0}]] || $x > [dbu [expr {$x1 - 1.0}]])} {
          continue
        }
        odb::dbSBox_create $swire $via34 $x $y STRIPE
      }
      incr ties
    }
    puts [format "flow: port strip %s fed by %d M4 straps and %d M3 ties over %d rails, %d corner straps" \
            $net_name [expr {[llength $strap_ys] / 2}] $ties [llength $rail_ys] [llength $m5_xs]]
  }
}

# The ports that feed the hub, each through its buffer in the strip, are
# held for hold repair against the top register nearest the mean clock
# arrival of all the top's registers at FF, rising and falling edge alike.
# That is the reference sign-off takes, one corner at a time. The SDC's own
# choice in a session of three corners counts the rising-edge registers
# alone: on release 1.1 it came 17.7 ps before sign-off's at FF, and with
# 15 ps more on top these paths kept 52 ps of hold at sign-off, behind 507
# hold buffers.
proc hold_hub_ports_at_mean {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match port_buffer* [[$iterm getInst] getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set arrivals {}
  foreach pin [get_pins */CLK] {
    if {[get_property $pin is_register_clock] && ![string match spare_* [get_full_name $pin]]} {
      dict set arrivals [get_full_name $pin] [clock_arrival $pin fast]
    }
  }
  set mean [lindex [statistics [dict values $arrivals]] 0]
  set reference ""
  dict for {name arrival} $arrivals {
    if {$reference eq "" || abs($arrival - $mean) < $gap} {
      set reference $name
      set gap [expr {abs($arrival - $mean)}]
    }
  }
  set_input_delay -clock clk -reference_pin [get_pins $reference] -min 0 [get_ports $names]
  puts [format "flow: %d ports into the hub held against %s, %.1f ps from the mean of %d registers at FF" \
          [llength $names] $reference $gap [dict size $arrivals]]
}

# The grid was built while the centre square had no rows, so its rails stop
# at the square's edges and the clock cells in it hung on their own M1
# (10.8 mV down at the trunk's last buffer). Each rail gets its M1 and M2
# across the gap, joined by V1 cuts at the grid's own pitch. The cuts'
# metal is no wider than the rail, since the kit's VIA12 pad broke M1
# spacing to the cells' pins.
proc patch_square_rails {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set v12 [$block findVia square_v1]
  if {$v12 eq "NULL"} {
    set v12 [odb::dbVia_create $block square_v1]
    odb::dbBox_create $v12 $m1 [dbu -0.009] [dbu -0.009] [dbu 0.009] [dbu 0.009]
    odb::dbBox_create $v12 [$tech findLayer V1] [dbu -0.009] [dbu -0.009] [dbu 0.009] [dbu 0.009]
    odb::dbBox_create $v12 $m2 [dbu -0.011] [dbu -0.009] [dbu 0.011] [dbu 0.009]
  }
  set half [dbu 0.009]
  set pitch [dbu 0.036]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y >= [dbu $y0] && $y <= [dbu $y1]} {
          dict lappend rails $y [list [$box xMin] [$box xMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set patched 0
    dict for {y spans} $rails {
      set left ""
      set right ""
      foreach span $spans {
        lassign $span a b
        if {$b <= [dbu $x0] + [dbu 1.0] && ($left eq "" || $b > $left)} {
          set left $b
        }
        if {$a >= [dbu $x1] - [dbu 1.0] && ($right eq "" || $a < $right)} {
          set right $a
        }
      }
      if {$left eq "" || $right eq ""} {
        continue
      }
      odb::dbSBox_create $swire $m1 $left [expr {$y - $half}] $right [expr {$y + $half}] FOLLOWPIN
      odb::dbSBox_create $swire $m2 $left [expr {$y - $half}] $right [expr {$y + $half}] FOLLOWPIN
      for {set x [expr {(($left - [dbu 0.018]) / $pitch + 1) * $pitch + [dbu 0.018]}]} {$x + $half <= $right - $half} {incr x $pitch} {
        odb::dbSBox_create $swire $v12 $x $y FOLLOWPIN
      }
      incr patched
    }
    puts [format "flow: %d %s rails joined across the centre square" $patched $net_name]
  }
}

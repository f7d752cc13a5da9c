# shared procedures of the layout stages

proc flow_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: $name is not set"
  }
  return $default
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# libraries and design
proc read_libraries {} {
  global tech_lef cell_lefs platform_dir macro_masters
  define_corners slow fast
  foreach file [corner_libraries SS] {
    read_liberty -corner slow $file
  }
  foreach file [corner_libraries FF] {
    read_liberty -corner fast $file
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs platform_dir macro_masters partitions partition_views
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {[info exists partitions]} {
    foreach master $partitions {
      read_lef $partition_views/$master/$master.lef
    }
  }
}

proc load_stage {name} {
  global results_dir
  read_libraries
  read_db $results_dir/$name.odb
  read_constraints
}

# Hold repair to a margin, in ps. The layout tool's hooks may give it
# options of their own.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  read_sdc [flow_setting FLOW_SDC]
  source $platform_dir/setRC.tcl
  # The clock is routed on M5, whose resistance is well under the
  # platform's blanket clock estimate.
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

proc save_stage {name {netlist 0}} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  if {$netlist} {
    write_verilog $results_dir/$name.v
  }
  puts "flow: saved $name"
}

# queries
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [block_instances] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Core and die from the synthesized area. Taps are counted at one per
# tap_spacing along every row and one at each row end. A fixed die height
# (fixed_height) takes the place of the aspect ratio.
proc derive_outline {utilization aspect margin_x margin_y {fixed_height 0}} {
  global row_height outline_step_x outline_step_y tap_master tap_spacing
  set tap [[ord::get_db] findMaster $tap_master]
  set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
  set cells [standard_cell_area]
  set macros [macro_area]
  set core_area [expr {($cells + $macros) / $utilization}]
  for {set pass 0} {$pass < 3} {incr pass} {
    if {$fixed_height > 0} {
      set height [expr {$fixed_height - 2 * $margin_y}]
      set width [expr {$core_area / $height}]
    } else {
      set width [expr {sqrt($core_area / $aspect)}]
      set height [expr {$width * $aspect}]
    }
    set taps [expr {($height / $row_height) * ($width / $tap_spacing + 2)}]
    set core_area [expr {($cells + $macros + $taps * $tap_area) / $utilization}]
  }
  # height first, on its coarser step, then the width that keeps the area
  set die_height [snap_nearest [expr {$height + 2 * $margin_y}] $outline_step_y]
  set core_height [expr {$die_height - 2 * $margin_y}]
  set die_width [snap_nearest [expr {$core_area / $core_height + 2 * $margin_x}] $outline_step_x]
  puts [format "flow: cells %.1f um2, macros %.1f um2, taps about %.0f, core %.1f um2 at %.0f%%" \
          $cells $macros $taps $core_area [expr {$utilization * 100}]]
  puts [format "flow: die %.3f x %.3f um" $die_width $die_height]
  return [list $die_width $die_height]
}

# Places a macro with its lower left corner at x y (microns), on the site
# grid in x and on the M4 track pitch in y, so that its M4 pins meet tracks.
proc place_sram {inst x y orientation} {
  global site_width track_pitch_m4m5
  set x [snap_down $x $site_width]
  set y [snap_down $y $track_pitch_m4m5]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "flow: %s %s at %.3f %.3f .. %.3f %.3f" [$inst getName] $orientation \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Every row piece must have a tap within tap_reach of each site; tapcell
# skips short pieces beside macros, so those get one added at their start.
proc repair_row_taps {} {
  global tap_master tap_reach
  set block [ord::get_db_block]
  set tap [[ord::get_db] findMaster $tap_master]
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
  }
  set reach [dbu $tap_reach]
  set added 0
  set short 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs {}
    if {[dict exists $taps_by_row $y]} {
      foreach x [dict get $taps_by_row $y] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          lappend xs $x
        }
      }
    }
    if {[llength $xs] == 0} {
      if {[$box dx] < [$tap getWidth]} {
        incr short
        continue
      }
      set inst [odb::dbInst_create $block $tap "TAP_ROW_[$row getName]"]
      $inst setOrient [$row getOrient]
      $inst setLocation [$box xMin] $y
      $inst setPlacementStatus LOCKED
      incr added
      set xs [list [$box xMin]]
    }
    set xs [lsort -integer $xs]
    set gaps [list [expr {[lindex $xs 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $xs end]}]]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      lappend gaps [expr {([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / 2}]
    }
    foreach gap $gaps {
      if {$gap > $reach} {
        error [format "flow: row %s has a site %.1f um from its nearest tap" [$row getName] [microns $gap]]
      }
    }
  }
  puts "flow: $added taps added to short rows, $short row pieces narrower than a tap"
}

proc report_utilization {label} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells [standard_cell_area]
  set macros [macro_area]
  puts [format "flow: %s utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
          $label [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

# SRAM clock pins come off the net while the tree is built, so that the
# tree builder does not give them a macro tree of their own, and go back on
# the register tree afterwards. Each keeps the name of the net it came off,
# which may be a clock gate's output.
proc detach_macro_clocks {pin} {
  set detached {}
  foreach inst [block_instances] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend detached [list $inst [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "flow: [llength $detached] SRAM clock pins detached"
  return $detached
}

# The net above a leaf net, through the tree's buffers: the clock port's
# net or a clock gate's output.
proc clock_source_net {net} {
  global clock_buffers clock_root_buffer
  set buffers [concat $clock_buffers [list $clock_root_buffer]]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "" || [[$driver getInst] getMaster] eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master ni $buffers} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Each SRAM joins the leaf net of the nearest register below the same
# source net, so it is clocked at the registers' latency and behind the
# same gate. With no such register it goes back on its own net.
proc attach_macro_clocks {detached pin} {
  set source_of [dict create]
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [$net getName]
      if {![dict exists $source_of $name]} {
        dict set source_of $name [[clock_source_net $net] getName]
      }
      lappend registers [list $inst [dict get $source_of $name]]
    }
  }
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst original
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach pair $registers {
      lassign $pair register source
      if {$source ne $original} {
        continue
      }
      lassign [scan_center $register] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      $iterm connect [$block findNet $original]
      puts "flow: [$inst getName] back on $original, which clocks no register"
      continue
    }
    set net [[$best findITerm CLK] getNet]
    $iterm connect $net
    puts [format "flow: %s clocked from %s below %s, %.1f um away" [$inst getName] [$net getName] $original [microns $best_distance]]
  }
}

# Each SRAM gets a buffer of its own at its clock pin, fed from the net
# above the leaf buffer nearest to that pin, so it is clocked at the
# registers' depth. A leaf net of registers would put the pin's 25 fF and
# the wire up the SRAM column on that leaf, and clock the SRAM late.
proc buffer_macro_clocks {detached pin master} {
  global clock_buffers clock_root_buffer
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set buffers [concat $clock_buffers [list $clock_root_buffer]]

  # leaf buffers, by the net above their gates or the port
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $buffers} {
      continue
    }
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set drives_register 0
    foreach iterm [[$output getNet] getITerms] {
      if {[regexp {^SDF[HL]} [[[$iterm getInst] getMaster] getName]]} {
        set drives_register 1
        break
      }
    }
    if {$drives_register} {
      lappend leaves [list $inst [$input getNet] [[clock_source_net [$input getNet]] getName]]
    }
  }

  set index 0
  foreach entry $detached {
    lassign $entry inst original
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_inst parent source
      if {$source ne $original} {
        continue
      }
      set box [$leaf_inst getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      $iterm connect [$block findNet $original]
      puts "flow: [$inst getName] back on $original, which has no leaf buffer"
      continue
    }
    lassign $best leaf_inst parent source
    set name "clock_sram_$index"
    incr index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "flow: %s clocked by %s from %s, beside leaf %s %.1f um away" \
            [$inst getName] $name [$parent getName] [$leaf_inst getName] [microns $best_distance]]
  }
}

proc sram_clock_offset {inst mean} {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
  }
  error "flow: [$inst getName] drives no SRAM"
}

# Spare flops have their clock tied off and no arrival, so they are left out.
proc register_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $::macro_masters && ![string match spare_* [get_full_name $cell]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc report_sram_clocks {} {
  set mean [register_clock_mean]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_sram_* [$inst getName]]} {
      puts [format "flow: %s lands %.1f ps after the registers' mean of %.1f ps" [$inst getName] \
              [sram_clock_offset $inst $mean] $mean]
    }
  }
}

# Each SRAM's clock buffer takes its input from the clock buffer near it,
# on the same branch of the same clock gate, whose output, plus the SRAM
# buffer's own delay, lands closest to the registers' mean. Where nothing
# stands within the reach it looks twice as far. A net far up the tree lies
# far away: fed from there over 80 um of wire, the SRAMs at the top of the
# columns came out 60 to 125 ps off the mean once routed, while placement
# estimated 25. Within the reach the new wire is short, so the estimate
# holds after routing.
proc feed_macro_clocks {reach} {
  global clock_buffers clock_root_buffer
  set buffers [concat $clock_buffers [list $clock_root_buffer]]
  set block [ord::get_db_block]
  set mean [register_clock_mean]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $buffers && ![string match clock_sram_* [$inst getName]]
        && [[$inst findITerm Y] getNet] ne "NULL"} {
      set box [$inst getBBox]
      lappend drivers [list $inst [$box xCenter] [$box yCenter] \
                         [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
                         [[clock_source_net [[$inst findITerm Y] getNet]] getName]]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clock_sram_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set input [$inst findITerm A]
    set source [[clock_source_net [$input getNet]] getName]
    set own [expr {[sram_clock_offset $inst $mean] + $mean - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    set best ""
    set current [sram_clock_offset $inst $mean]
    set best_offset $current
    foreach distance [list $reach [expr {2 * $reach}]] {
      foreach entry $drivers {
        lassign $entry driver x y arrival driver_source
        if {$driver_source ne $source || abs($x - [$box xCenter]) + abs($y - [$box yCenter]) > [dbu $distance]} {
          continue
        }
        set offset [expr {$arrival + $own - $mean}]
        if {abs($offset) < abs($best_offset)} {
          set best $driver
          set best_offset $offset
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "flow: %s stays on %s at %.1f ps, since no clock buffer within %.0f um does better" \
              [$inst getName] [[$input getNet] getName] $current [expr {2 * $reach}]]
      continue
    }
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    puts [format "flow: %s fed from %s, expected %.1f ps after the registers' mean" \
            [$inst getName] [$best getName] $best_offset]
  }
  estimate_parasitics -placement
  report_sram_clocks
}

# Latest arrival of the rising clock edge at a pin, by corner
proc pin_clock_arrivals {pin} {
  set arrivals [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach min_max {max min} {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set corner [lindex [$path tag] 1]
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $arrivals $corner] || $arrival > [dict get $arrivals $corner]} {
        dict set arrivals $corner $arrival
      }
    }
    $iterator finish
  }
  return $arrivals
}

# Clock insertion from the clock pin to the registers and to the SRAMs, at
# each corner. The caller takes the derates off first, since the plan's
# budget is nominal.
proc report_clock_insertion {label} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set group [expr {[get_property $cell ref_name] in $::macro_masters ? "SRAMs" : "registers"}]
    dict for {corner arrival} [pin_clock_arrivals $pin] {
      dict lappend groups "$corner $group" $arrival
    }
  }
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "flow: %s clock insertion, %s: %d pins, min %.1f mean %.1f max %.1f spread %.1f ps" \
            $label $key [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
  }
}

# ECO bookkeeping
# The master and place of every cell, so that the wires of the nets of new,
# moved or resized cells can be taken up before they are routed again.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc unroute_changed_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: [dict size $nets] nets of changed cells unrouted"
}

# Supply pins at the engine's supply rows
# The grid's M5 straps stay as they are. Only their pin shapes shrink to the
# pieces under the top's M8 straps: a row every half pitch from the given
# height, VDD on the even ones. A row whose strap width does not fit on the
# strap is left out.
proc pin_supply_rows {first_row} {
  global supply_row_pitch supply_row_width supply_row_least
  set block [ord::get_db_block]
  set half [dbu [expr {$supply_row_pitch / 2.0}]]
  set width [dbu $supply_row_width]
  set base [dbu $first_row]
  # With supply_row_least set, a row that overhangs the strap's end keeps
  # the piece on the strap if that is at least this high.
  set least [expr {[info exists supply_row_least] ? [dbu $supply_row_least] : $width}]
  foreach {net_name parity} {VDD 0 VSS 1} {
    set bterm [$block findBTerm $net_name]
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach strap $straps {
      lassign $strap layer x0 y0 x1 y1
      set first [expr {int(ceil(double($y0 + $least - $width / 2 - $base) / $half))}]
      set last [expr {int(floor(double($y1 - $least + $width / 2 - $base) / $half))}]
      for {set row $first} {$row <= $last} {incr row} {
        if {($row % 2 + 2) % 2 != $parity} {
          continue
        }
        set y [expr {$base + $row * $half}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 [expr {max($y0, $y - $width / 2)}] $x1 [expr {min($y1, $y + $width / 2)}]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
    puts [format "flow: %s pins: %d pieces on %d straps, rows every %.3f um from %.3f um" \
            $net_name $count [llength $straps] $supply_row_pitch [microns [expr {$base + $parity * $half}]]]
  }
}

# The partition's tap, its first clock cell, stands at its clock pin. The
# top balances its branches at the partitions' pins, and the hub's root
# buffer 26 um inside put its tap 14 ps after the tiles' taps where the
# pins were balanced. Its input wire is then a few microns, and the root buffer
# drives the rest, so tap and pin see nearly the same arrival.
proc root_buffer_to_clock_pin {port_name offset} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "flow: the clock port $port_name drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [[$root getMaster] getWidth]
  set height [[$root getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  # The buffer stands a little toward the die's middle, so that the router
  # leaves the pin along its track.
  set step [dbu $offset]
  if {([$pin yMin] + [$pin yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2} {
    set step [expr {-$step}]
  }
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2 + $step, [$core yMin]), [$core yMax] - $height)}]
  lassign [$root getLocation] old_x old_y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  detailed_placement
  lassign [$root getLocation] new_x new_y
  puts [format "flow: root buffer %s moved from (%.3f, %.3f) to (%.3f, %.3f) um, beside the clock pin" [$root getName] \
          [microns $old_x] [microns $old_y] [microns $new_x] [microns $new_y]]
}

# Nets in the router's leftover markers lose their wires and are routed
# again from scratch, up to twice, since the router does not undo a knot
# that it tied itself. Extraction stops on a short, so none may stay.
# Supply nets are never touched, and clock nets only where the caller
# allows it.
proc reroute_marked_nets {report {kept {POWER GROUND CLOCK}}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2} {incr round} {
    set handle [open $report]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $handle]]]
    close $handle
    set nets {}
    foreach entry $names {
      set net [$block findNet [string range $entry 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni $kept} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      return
    }
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "flow: router markers left, [llength $nets] nets routed again (round $round)"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
}

# Routed detours
# The point halfway along the routed wire from one pin of a net to
# another, in database units, away from any macro, or "" where the wire
# does not join them. The wire's segments become a graph on their end
# points, split where a segment ends on another one's middle.
proc wire_segments {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points [dict create]
  set segments {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $segments
}

proc routed_midpoint {net from_iterm to_iterm} {
  set segments [wire_segments $net]
  set nodes {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    lappend nodes [list $x0 $y0] [list $x1 $y1]
  }
  set nodes [lsort -unique $nodes]
  set graph [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on [list [list $x0 $y0] [list $x1 $y1]]
    foreach node $nodes {
      lassign $node x y
      if {($x == $x0 && $x == $x1 && $y > min($y0, $y1) && $y < max($y0, $y1)) ||
          ($y == $y0 && $y == $y1 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend on $node
      }
    }
    set on [lsort -unique $on]
    if {$x0 == $x1} {
      set on [lsort -integer -index 1 $on]
    } else {
      set on [lsort -integer -index 0 $on]
    }
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [lindex $on [expr {$i - 1}]]
      set b [lindex $on $i]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend graph $a [list $b $length]
      dict lappend graph $b [list $a $length]
    }
  }
  if {[dict size $graph] == 0} {
    return ""
  }
  set ends {}
  foreach iterm [list $from_iterm $to_iterm] {
    lassign [$iterm getAvgXY] found px py
    set best ""
    foreach node [dict keys $graph] {
      set distance [expr {abs([lindex $node 0] - $px) + abs([lindex $node 1] - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends source target
  set distance [dict create $source 0]
  set parent [dict create]
  set open [list $source]
  while {[llength $open] > 0} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    if {$node eq $target} {
      break
    }
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set parent $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $target]} {
    return ""
  }
  set path [list $target]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $parent [lindex $path 0]]]
  }
  set total [dict get $distance $target]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [dbu 1.0]
  set step [dbu 1.0]
  for {set offset 0} {$offset <= $total / 2} {incr offset $step} {
    foreach sign {1 -1} {
      set point [path_point $path [expr {$total / 2 + $sign * $offset}]]
      lassign $point x y
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        continue
      }
      set clear 1
      foreach inst [block_instances] {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $y $total]
      }
    }
  }
  return ""
}

# The point at a distance along a path of nodes
proc path_point {path at} {
  set walked 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $length >= $at} {
      set share [expr {$length == 0 ? 0.0 : double($at - $walked) / $length}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set walked [expr {$walked + $length}]
  }
  return [lindex $path end]
}

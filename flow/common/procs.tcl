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

# vue_tile ECO on the routed tile: clock pin, SRAM pin access and sign-off closure

set block [ord::get_db_block]

# Sign-off closure on route-14
# The whole sign-off of the routed tile found four misses, each mended
# here before the nets are routed again.
set eco_port_buffer BUFx4f_ASAP7_75t_SL
# Register clock pins over this slew at the slow corner get their buffer
# moved. Sign-off's bar is 60 ps at the typical corner; on route-14 the one
# pin over it read 110.8 ps here and every other pin 56.6 ps or less.
set eco_clock_slew_slow 60.0
# Setup slack (ps) that the repair and the threshold swaps aim for, on
# extracted wires and with the ports' reference arrival read on them too
set eco_setup_margin 10.0
set eco_hold_margin 8.0
# The dual-lane tile's first whole run read lky_in_valid to its clock
# gates 15.4 ps worse than this stage (-5.3 against +10.1 ps), more than
# the margin, so its repair aims higher.
if {$variant eq "dual"} {
  set eco_setup_margin 22.0
}
set before [cell_places]

# Clock pins over the slew limit
# A leaf buffer that legalization put far from its registers (the clock
# pocket of the third pin channel, 58 um from its one register) drives a
# long wire. Such a buffer moves halfway towards its registers, from the
# cell that drives it. The routed wires are extracted before any edit.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/8_eco_before.spef
}
# Sign-off counts the port budgets from the registers' mean clock arrival
# on extracted wires. The constraints were read before the wires, so they
# are read again (on route-14 the reference moved from 229.7 to 241 ps).
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]
set moved_clock_buffers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_clock_slew_slow} {
    continue
  }
  set sink [$block findITerm [get_full_name $pin]]
  set driver_iterm [[$sink getNet] getFirstOutput]
  if {$driver_iterm eq "NULL"} {
    puts [format "flow: clock slew %.1f ps at %s, which the clock port drives" $slew [get_full_name $pin]]
    continue
  }
  set buffer [$driver_iterm getInst]
  if {[dict exists $moved_clock_buffers [$buffer getName]] || [$buffer findITerm A] eq "NULL"} {
    continue
  }
  set input_net [[$buffer findITerm A] getNet]
  set source [$input_net getFirstOutput]
  if {$source eq "NULL"} {
    puts [format "flow: clock slew %.1f ps at %s, whose buffer %s the clock port drives" $slew [get_full_name $pin] [$buffer getName]]
    continue
  }
  lassign [[$source getInst] getLocation] from_x from_y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[$sink getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [[$load getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
    incr count
  }
  set to_x [expr {($from_x + $sum_x / $count) / 2}]
  set to_y [expr {($from_y + $sum_y / $count) / 2}]
  lassign [$buffer getLocation] old_x old_y
  $buffer setLocation $to_x $to_y
  $buffer setPlacementStatus PLACED
  dict set moved_clock_buffers [$buffer getName] 1
  puts [format "flow: clock slew %.1f ps at %s, its buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $slew [get_full_name $pin] [$buffer getName] [microns $old_x] [microns $old_y] [microns $to_x] [microns $to_y]]
}

# Setup on the extracted wires, before the edits
# Sizing, pin swaps, buffer removal and threshold swaps, with the port
# buffers held. Cells that change are legalized and routed again below.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend port_cells [[$iterm getInst] getName]
  }
}
set port_cells [lsort -unique $port_cells]
set_dont_touch [get_cells $port_cells]
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $eco_setup_margin -sequence "unbuffer,size,swap,vt_swap" -skip_last_gasp
# Sizing for setup takes hold from short register-to-register paths (the
# window's rows lost it down to -5.5 ps at FF here), so hold is repaired
# after it with a margin for the via resistance that sign-off's extraction
# adds and the flow's leaves out.
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch [get_cells $port_cells]

# A buffer that drives a single pin on a path still under the margin comes
# out, where the pin keeps 30 ps of hold: on route-14 a BUFx2 (22.8 ps)
# stood between lkx_in_valid's buffer and one clock gate, whose hold has
# half a period to spare.
set removals {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $eco_setup_margin] {
  foreach point [get_property $path_end points] {
    set iterm [$block findITerm [get_full_name [get_property $point pin]]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $port_cells || [$inst getName] in $removals} {
      continue
    }
    set out_net [$iterm getNet]
    if {[llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0} {
      continue
    }
    foreach load [$out_net getITerms] {
      if {![$load isOutputSignal]} {
        set load_pin [get_pins [$load getName]]
      }
    }
    if {[get_property $load_pin slack_min] < 30.0} {
      continue
    }
    lappend removals [$inst getName]
  }
}
set rejoined {}
foreach name $removals {
  set inst [$block findInst $name]
  lappend rejoined [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  puts "flow: buffer $name taken out of a setup path"
}
if {[llength $removals] > 0} {
  remove_buffers {*}$removals
}
foreach net_name $rejoined {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The floorplan draws the clock pin 48 nm wide, which M5's width table does
# not allow (24 nm, then 120 nm). A floorplan with a 24 nm pin moved the
# other pins and placement, and its global route did not close at the halo
# channel, so the routed tile gets the narrower pin here and its clock root
# net is routed again.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
foreach bpin [$clock_port getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_low [$box yMin]
  set y_high [$box yMax]
  odb::dbBPin_destroy $bpin
}
# The narrower pin is centred on the M5 track inside the old one, since a
# via landing off the track breaks the on-grid rule. The tile's outline is
# a half pitch wide, so the track is a track in every mirrored copy too.
set x_old $x_centre
foreach track [[$block findTrackGrid $layer] getGridX] {
  if {abs($track - $x_old) < abs($x_centre - $x_old) || $x_centre == $x_old} {
    set x_centre $track
  }
}
set half_width [expr {[$layer getWidth] / 2}]
set bpin [odb::dbBPin_create $clock_port]
odb::dbBox_create $bpin $layer [expr {$x_centre - $half_width}] $y_low [expr {$x_centre + $half_width}] $y_high
$bpin setPlacementStatus FIRM
set clock_net [$clock_port getNet]
if {[$clock_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$clock_net getWire]
}
puts [format "flow: clock pin redrawn %.3f um wide on the track at %.3f um" [microns [$layer getWidth]] [microns $x_centre]]

# The lowest pin of an upper SRAM (rd_out[0], 48 nm above its lower edge)
# lies near the SRAM below it. The router once reached such a pin from M5
# above and shorted to the SRAM's supply, which stops extraction. M5 is closed over these pins, and their nets are routed
# again from the channel side.
set macro_boxes {}
foreach inst [block_instances] {
  lappend macro_boxes [$inst getBBox]
}
set m5 [[ord::get_db_tech] findLayer M5]
set reach [dbu 0.200]
foreach inst [block_instances] {
  set box [$inst getBBox]
  set iterm [$inst findITerm {rd_out[0]}]
  lassign [$iterm getAvgXY] found x y
  set stands_on_sram 0
  foreach other $macro_boxes {
    set gap [expr {[$box yMin] - [$other yMax]}]
    if {$gap >= 0 && $gap <= [dbu 0.100] && [$other xMin] <= $x && [$other xMax] >= $x} {
      set stands_on_sram 1
    }
  }
  if {!$stands_on_sram} {
    continue
  }
  odb::dbObstruction_create $block $m5 [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "flow: M5 closed over [$inst getName]/rd_out\[0\]"
}

# Port buffers
# Setup repair at the clock stage took the buffer of feed_valid out. Every
# input but the clock must meet one buffer and nothing else.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} {
    continue
  }
  if {[$bterm getName] eq "clk"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_master getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 1.0])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 1.0])}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $eco_port_buffer \
    -location [list [microns $x] [microns $y]] -buffer_name eco_port_buffer -net_name eco_port_net]
  lappend port_buffers $buffer
  puts "flow: port buffer [get_full_name $buffer] on [$bterm getName], [llength $loads] loads behind it"
}

# SRAM clock buffers onto the straps
# Each SRAM's clock buffer sits in the top rows of a pin channel's pocket,
# and the rail there takes its current along the 18 nm M1 and M2 to the
# nearest via stack: 4 to 5 um away, 1.03% of drop at clock_sram_6 and 7.
# Each buffer moves to the spot in its pocket's rows where a VDD strap
# (and the VSS strap 0.192 um beside it) crosses its middle: the nearest
# one in its own row, else in the rows below. It stays firm there while the
# cells around it make room.
set strap_x {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
set site_step [dbu $site_width]
set row_step [dbu $row_height]
set taken {}
set firm_buffers {}
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] == $y} {
      return $row
    }
  }
  return ""
}
proc spot_is_free {x0 y x1 taken} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMin] < $x1 && [$box xMax] > $x0} {
      return 0
    }
  }
  foreach spot $taken {
    lassign $spot tx0 ty tx1
    if {$ty == $y && $tx0 < $x1 && $tx1 > $x0} {
      return 0
    }
  }
  return 1
}
set sram_clock_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_sram_* [$inst getName]]} {
    lappend sram_clock_buffers [$inst getName]
  }
}
foreach name [lsort $sram_clock_buffers] {
  set buffer [$block findInst $name]
  lassign [$buffer getLocation] x y
  set width [[$buffer getMaster] getWidth]
  set middle [expr {$x + $width / 2}]
  set found ""
  for {set down 0} {$down < 4 && $found eq ""} {incr down} {
    set row_y [expr {$y - $down * $row_step}]
    set row [row_at $middle $row_y]
    if {$row eq ""} {
      continue
    }
    set row_box [$row getBBox]
    set candidates [lsort -command [list apply {{middle a b} {expr {abs($a - $middle) < abs($b - $middle) ? -1 : 1}}} $middle] $strap_x]
    foreach strap $candidates {
      set new_x [expr {[$row_box xMin] + (($strap - $width / 2 - [$row_box xMin]) / $site_step) * $site_step}]
      if {$new_x < [$row_box xMin] || $new_x + $width > [$row_box xMax]} {
        continue
      }
      if {abs($strap - $middle) > [dbu 10.0]} {
        break
      }
      if {[spot_is_free $new_x $row_y [expr {$new_x + $width}] $taken]} {
        set found [list $new_x $row_y [$row getOrient] $strap]
        break
      }
    }
  }
  if {$found eq ""} {
    puts "flow: [$buffer getName] keeps its place, no strap within reach"
    continue
  }
  lassign $found new_x new_y orient strap
  $buffer setOrient $orient
  $buffer setLocation $new_x $new_y
  $buffer setPlacementStatus FIRM
  lappend taken [list $new_x $new_y [expr {$new_x + $width}]]
  lappend firm_buffers $buffer
  puts [format "flow: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um, under the strap at %.3f um" \
    [$buffer getName] [microns $x] [microns $y] [microns $new_x] [microns $new_y] [microns $strap]]
}

# Legalize only what changed or is new, and the cells in the way of the
# SRAM clock buffers: every other cell stays locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {[dict exists $moved_clock_buffers $name]} {
    continue
  }
  set box [$inst getBBox]
  set in_the_way 0
  foreach spot $taken {
    lassign $spot tx0 ty tx1
    if {[$box yMin] == $ty && [$box xMin] < $tx1 && [$box xMax] > $tx0} {
      set in_the_way 1
    }
  }
  if {!$in_the_way} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm_buffers {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match clock_sram_* [$inst getName]] || [dict exists $moved_clock_buffers [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "flow: %s legalized at (%.3f, %.3f) um" [$inst getName] [microns $x] [microns $y]]
  }
}
unroute_changed_nets $before

global_route -start_incremental
global_route -end_incremental
global_connect
detailed_route -output_drc $results_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1

# The clock root net, routed again after the pin's redraw, may take its
# turn too.
reroute_marked_nets $results_dir/8_eco_drc.rpt {POWER GROUND}

# Setup by threshold voltage
# Sign-off launches the tile's station inputs at the registers' mean clock
# arrival, while the clock gates that they enable take the clock about
# 75 ps earlier, and its extraction read route-14 13.7 ps worse than the
# flow's (lkx_in_valid: -8.7 against +5.0 ps). Every cell on a path with
# less than the margin, and the clock gate at its end, changes to its SLVT
# twin, which has the same footprint and pins, so no wire changes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/8_eco_routed.spef
}
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set changes 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $eco_setup_margin] {
    set cells {}
    set endpoint [$block findITerm [get_full_name [get_property $path_end endpoint]]]
    if {$endpoint ne "NULL" && [string match ICG* [[[$endpoint getInst] getMaster] getName]]} {
      lappend cells [$endpoint getInst]
    }
    foreach point [get_property $path_end points] {
      set iterm [$block findITerm [get_full_name [get_property $point pin]]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        continue
      }
      lappend cells $inst
    }
    foreach inst $cells {
      set twin [slvt_twin $inst]
      if {$twin ne ""} {
        replace_cell [$inst getName] $twin
        incr changes
      }
    }
  }
  puts "flow: setup round $round, $changes cells to SLVT"
  incr swapped $changes
  if {$changes == 0} {
    break
  }
}
puts "flow: $swapped cells changed to SLVT for setup"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew on routed detours
# The SRAM columns stand flush with the north edge, so a net between their
# two sides can only go round them, and when the strip above them is full
# the router takes the long way: on the release build one 40 um net ran
# 328 um and its load saw 389 ps of slew against sign-off's 320. A load
# over the bar on a net routed more than twice its span gets a buffer
# halfway along the wire. The round repeats on the new wires, since routing
# the buffers again moves other detours.
set eco_slew_limit 280.0
set eco_slew_buffer BUFx6f_ASAP7_75t_L
for {set round 1} {$round <= 3} {incr round} {
  set repairs {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[[$net getWire] getLength] < 2 * $span + [dbu 50.0]} {
      continue
    }
    set far {}
    set worst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $eco_slew_limit} {
        lappend far [$iterm getName]
        if {$worst eq "" || $slew > $worst_slew} {
          set worst $iterm
          set worst_slew $slew
        }
      }
    }
    if {$worst ne ""} {
      lappend repairs [list $net $driver $worst $far $worst_slew]
    }
  }
  if {[llength $repairs] == 0} {
    puts "flow: slew round $round, no load on a routed detour over $eco_slew_limit ps"
    break
  }
  set before [cell_places]
  foreach repair $repairs {
    lassign $repair net driver worst far slew
    set middle [routed_midpoint $net $driver $worst]
    if {$middle eq ""} {
      puts [format "flow: %s at %.1f ps, its wire does not join its pins" [$worst getName] $slew]
      continue
    }
    lassign $middle x y length
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins $far -location [list [microns $x] [microns $y]] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
    puts [format "flow: slew round %d, %s at %.1f ps on %.1f um of wire, buffer at (%.3f, %.3f) um" \
      $round [$worst getName] $slew [microns $length] [microns $x] [microns $y]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  unroute_changed_nets $before
  global_route -start_incremental
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $results_dir/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  reroute_marked_nets $results_dir/8_eco_drc.rpt {POWER GROUND}
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/8_eco_routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/8_eco_routed.spef
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

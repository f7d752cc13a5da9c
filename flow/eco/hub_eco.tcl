# Functional ECO of a routed partition: the edits that flow/eco/hub_patch.py
# wrote are made on the released final database, the new cells are
# legalised in the sites that fill held near their start places with every
# other cell locked, and only the touched nets are routed again. The fill
# goes back around the new cells under a prefix of its own, so that the
# released fill keeps its names.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl

set start_db [flow_setting FLOW_ECO_START]
set patch [flow_setting FLOW_ECO_PATCH]
# Fill is taken out within this distance of a new cell's start place, in um.
set fill_clearance [flow_setting FLOW_ECO_CLEARANCE 6.0]

# the partition's clock settings, for its hold margin
source $flow_dir/$level/clock.tcl
set ::clock_tree_built 1
read_libraries
read_db $start_db
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set before [cell_places]

# Clock arrivals of the released registers, on the released extraction,
# for the check at the end, in ps. The new registers hang on leaf buffers of
# their own, beside the released ones; what still moves the arrivals is a
# pin more on four parent nets and the new wires routed beside the clock
# wires. The first revision B run moved 607 released registers by more
# than 3 ps and none by more than 5.5 ps; with the new registers on the
# released leaves instead, some moved by 10 to 12 ps.
set arrival_limit [flow_setting FLOW_ECO_ARRIVAL_LIMIT 6.0]
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
foreach corner {slow fast} {
  read_spef -corner $corner [flow_setting FLOW_ECO_START_SPEF]
}
set arrivals_before [register_arrivals]
set touched_nets [dict create]
set new_insts {}
set swept [dict create]

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    # a bus bit is held without escapes
    set inst [[ord::get_db_block] findInst [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    # a bus bit is held without escapes
    set net [[ord::get_db_block] findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_status_report {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [$inst getPlacementStatus]
  }
  puts "eco: placement status $counts"
}

proc eco_touch {net} {
  global touched_nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched_nets [$net getName] 1
  }
}

proc eco_disconnect {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
}

proc eco_remove {inst_name} {
  global swept
  set inst [eco_find_inst $inst_name]
  dict set swept [$inst getName] 1
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  puts "eco: removed $inst_name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    error "eco: net $name exists"
  }
}

proc eco_clock_net {name} {
  [eco_find_net $name] setSigType CLOCK
}

proc eco_cell {name master_name x y} {
  global new_insts
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin is connected already"
  }
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
}

source $patch
global_connect
puts "eco: [llength $new_insts] cells added, [dict size $touched_nets] nets touched"

# Every released cell and every untouched net is held while the repair
# runs, so that buffers and sizes land only on the patch; released cells
# are locked in place too, since hold repair makes room for its buffers by
# moving neighbours.
proc hold_released {} {
  global new_insts touched_nets held_insts held_nets held_status
  set block [ord::get_db_block]
  set held_insts {}
  set held_status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status ni {LOCKED FIRM COVER NONE UNPLACED}} {
      $inst setPlacementStatus LOCKED
      lappend held_status $inst $status
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}

proc free_released {} {
  global held_insts held_nets held_status
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach {inst status} $held_status {
    $inst setPlacementStatus $status
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# The new cells are those the released database lacks; the repair may
# have taken out some of the patch's own cells and added buffers.
proc collect_new_cells {} {
  global new_insts before swept
  set block [ord::get_db_block]
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match ECOFILL_* [$inst getName]]} {
      lappend new_insts $inst
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL" && ![dict exists $swept $name] && ![string match FILLER_* $name]} {
      error "eco: the repair took out the released cell $name"
    }
  }
}

# Setup repair of the patch. Released cells must stay where they are, and
# the clock tree as it is: the layout tool's hooks may add options that
# keep its repair from moving cells.
if {[info commands repair_patch_setup] eq ""} {
  proc repair_patch_setup {} {
    repair_timing -setup -skip_last_gasp
  }
}

# Fill near the new cells gives way
proc clear_fill {} {
  global new_insts fill_clearance
  set block [ord::get_db_block]
  set removed 0
  set clearance [dbu $fill_clearance]
  set boxes {}
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $clearance}] [expr {$y - $clearance}] [expr {$x + $clearance}] [expr {$y + $clearance}]]
  }
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "eco: $removed fill cells taken out within $fill_clearance um of the new cells"
}

# Legalise the new cells alone: every other cell is locked, and none may move.
proc legalise_new_cells {} {
  global new_insts before
  eco_status_report
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status ni {LOCKED FIRM COVER NONE UNPLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      puts "eco: $name moved or was resized: [dict get $before $name] -> [[$inst getMaster] getName] [$inst getLocation]"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved released cells moved or were resized"
  }
  check_placement -verbose
}

clear_fill
legalise_new_cells

# Repair on the new logic alone
# Every released cell and every untouched net is held, so that buffers and
# sizes land only on the patch: a cone may load a released net with many
# new pins, which the released driver was not sized for.
hold_released
estimate_parasitics -placement
repair_design
repair_patch_setup
repair_hold $hold_margin
free_released
collect_new_cells
puts "eco: [llength $new_insts] cells added after repair"

clear_fill
legalise_new_cells
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}

# Route the touched nets again, with the layers and adjustments of the
# partition's routing stage (flow/common/route.tcl), which the ECO keeps.
proc route_touched {label} {
  global touched_nets results_dir
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M5 -clock M2-M5
  foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.20 M5 0.20} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  dict for {name _} $touched_nets {
    set net [$block findNet $name]
    # A released clock net keeps its wire, and the router only adds the
    # branch to the new leaf buffer: routed anew, it changed the arrivals
    # below it by up to 11.5 ps.
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![string match eco_* $name]} {
      continue
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: $label, nets routed again: [dict size $touched_nets]"
  detailed_route -output_drc $results_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
  reroute_marked_nets $results_dir/9_eco_drc.rpt
}

route_touched "first route"

# Repair on extracted wires
# Estimates leave a few picoseconds on the table: the routed patch is
# extracted, and the repair runs once more on the patch alone. Only nets
# that it changes are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/9_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/9_eco_routed.spef
}
puts "eco: first route, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set masters_before [cell_places]
hold_released
repair_patch_setup
repair_hold $hold_margin
free_released
collect_new_cells
if {[cell_places] ne $masters_before} {
  clear_fill
  legalise_new_cells
  route_touched "second route"
} else {
  puts "eco: the repair on extracted wires changed nothing"
}

# Fill again around the new cells
set fill_cells {}
foreach master $fill_masters {
  foreach flavour {R L SL} {
    lappend fill_cells [regsub {_R$} $master "_$flavour"]
  }
}
filler_placement -prefix ECOFILL_ $fill_cells
global_connect
check_placement -verbose

save_stage 9_eco 1
set handle [open $results_dir/9_eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched_nets]] "\n"]
close $handle
# Clock arrivals on the final routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/9_eco_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/9_eco_final.spef
}
set arrivals_after [register_arrivals]
set worst 0.0
set worst_pin ""
dict for {pin arrival} $arrivals_before {
  if {![dict exists $arrivals_after $pin]} {
    continue
  }
  set shift [expr {abs([dict get $arrivals_after $pin] - $arrival)}]
  if {$shift > $worst} {
    set worst $shift
    set worst_pin $pin
  }
}
set over [dict create]
dict for {pin arrival} $arrivals_before {
  if {[dict exists $arrivals_after $pin]} {
    set shift [expr {[dict get $arrivals_after $pin] - $arrival}]
    if {abs($shift) > $arrival_limit} {
      dict set over $pin $shift
    }
  }
}
puts [format "eco: released registers' clock arrivals moved by %.2f ps at most (%s); %d moved by more than %.1f ps" \
        $worst $worst_pin [dict size $over] $arrival_limit]
foreach pin [lrange [lsort -stride 2 -index 1 -real -decreasing $over] 0 19] {
  puts "eco:   $pin"
}
if {$worst > $arrival_limit} {
  error "eco: a released register's clock arrival moved by more than $arrival_limit ps"
}

collect_new_cells
set handle [open $results_dir/9_eco_cells.txt w]
foreach inst $new_insts {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
puts "eco: [llength $new_insts] cells added in all"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

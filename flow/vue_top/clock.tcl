# vue_top clock stage: scripted trunk and H to the partitions, the top's own
# tree from the centre node, timing repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/stage.tcl
source $flow_dir/vue_top/htree.tcl

load_stage 4_place
set block [ord::get_db_block]

# The port strip's M5 obstruction has kept the power grid out; the ports'
# wires need M5 there now.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set hub_box [[lindex [instances_of vue_hub] 0] getBBox]
feed_port_strip [expr {[microns [$hub_box xMin]] - $partition_halo}] [expr {[microns [$hub_box xMax]] + $partition_halo}] \
  $hub_strip $strip_straps $strip_strap_reach $strip_tie_pitch [expr {[info exists strip_inner_straps] ? $strip_inner_straps : {}}]

# cells and rules
set trunk_master BUFx16f_ASAP7_75t_R
set branch_master BUFx12f_ASAP7_75t_R
set root_gate_master ICGx4_ASAP7_75t_R
set top_root_master BUFx12f_ASAP7_75t_R
set top_tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set pad_master BUFx2_ASAP7_75t_R
set trunk_stages 3
set branch_stages 1

# The trunk and the H keep double spacing at the least width. Sign-off's
# extraction rules hold one width a layer, so it read the wider wires drawn
# before at the least width, three times the flow's resistance, and the
# hub's tap came 20 ps after the tiles' there while the flow saw 2 ps.
create_ndr -name clock_wide -spacing {M6 0.064 M7 0.064}

# Layers of the trunk and H
# The trunk and the branches run on M6 and M7 over the partitions, so the
# estimates take those layers' resistance for clock wires.
set_routing_layers -signal $routing_layers -clock M6-M7
set_wire_rc -clock -layers {M6 M7}

# Floorplan by query
set tiles [instances_of vue_tile]
set hub [lindex [instances_of vue_hub] 0]
if {[llength $tiles] != 4 || $hub eq ""} {
  error "clock: expected four tiles and the hub"
}
set west [[instance_named u_tile0] getBBox]
set east [[instance_named u_tile1] getBBox]
set south [[instance_named u_tile3] getBBox]
set square [list [microns [$west xMax]] [microns [$south yMax]] [microns [$east xMin]] [microns [$west yMin]]]
lassign $square square_x0 square_y0 square_x1 square_y1
set centre_x [expr {($square_x0 + $square_x1) / 2}]
set centre_y [expr {($square_y0 + $square_y1) / 2}]
set hub_top [microns [[$hub getBBox] yMax]]
puts [format "flow: centre node at %.3f %.3f, hub top at %.3f" $centre_x $centre_y $hub_top]
restore_rows {*}$square
patch_square_rails {*}$square

# Root gates and their enable registers
# Each tile's clock pin is driven by its root gate. The gate moves into the
# quadrant of the centre square towards its tile, with the register that
# drives its enable (through one inverter) beside it.
set root_gates {}
foreach tile $tiles {
  set net [[$tile findITerm clk] getNet]
  set gate [[net_driver $net] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "clock: [$tile getName] is clocked by [$gate getName], not a root gate"
  }
  lassign [pin_centre [$tile findITerm clk]] pin_x pin_y
  set side_x [expr {$pin_x < $centre_x ? -1 : 1}]
  set side_y [expr {$pin_y < $centre_y ? -1 : 1}]
  $gate swapMaster [[ord::get_db] findMaster $root_gate_master]
  place_near $gate [expr {$centre_x + 2.5 * $side_x}] [expr {$centre_y + 1.6 * $side_y}]

  set enable [[net_driver [[$gate findITerm ENA] getNet]] getInst]
  if {![is_register $enable]} {
    place_near $enable [expr {$centre_x + 2.5 * $side_x}] [expr {$centre_y + 3.0 * $side_y}]
    set enable [[net_driver [[$enable findITerm A] getNet]] getInst]
  }
  if {![is_register $enable]} {
    error "clock: the enable of [$gate getName] comes from [$enable getName], not a register"
  }
  place_near $enable [expr {$centre_x + 3.5 * $side_x}] [expr {$centre_y + $root_enable_reach * $side_y}]
  dict set root_gates [$tile getName] [list $gate $pin_x $pin_y $side_y]
  puts [format "flow: %s gated by %s, enable from %s" [$tile getName] [$gate getName] [$enable getName]]
}

# Trunk
# Everything but the root gates comes off the port's net first. The trunk
# then climbs from the port to the centre node, its first buffer just
# above the hub and its last at the centre.
set clock_net [$block findNet clk]
set hub_pin [$hub findITerm clk]
set gates {}
dict for {name entry} $root_gates {
  lappend gates [lindex $entry 0]
}
set top_sinks {}
foreach iterm [net_loads $clock_net] {
  if {[lsearch -exact $gates [$iterm getInst]] >= 0} {
    continue
  }
  $iterm disconnect
  if {$iterm ne $hub_pin} {
    lappend top_sinks $iterm
  }
}
lassign [pin_centre [$block findBTerm clk]] port_x port_y
set trunk_x [expr {$centre_x + 2.0}]
set first [list $trunk_x [expr {$hub_top + 1.5}]]
set trunk_points [concat [list $first] [points_towards {*}$first $centre_x $centre_y [expr {$trunk_stages - 1}]]]
set trunk_nets [insert_clock_chain $clock_net $trunk_points $trunk_master clk_trunk]
set centre_net [lindex $trunk_nets end]

# Tile branches
# Each branch runs along the horizontal arm to the x of its tile's clock
# pin, and its last buffer drives the leg over the tile to the pin.
set branch_nets {}
dict for {name entry} $root_gates {
  lassign $entry gate pin_x pin_y side_y
  set arm_y [expr {$centre_y + 1.2 * $side_y}]
  set points [points_towards $centre_x $arm_y $pin_x $arm_y $branch_stages]
  set prefix clk_[string map {u_ {}} $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  lappend branch_nets {*}[insert_clock_chain $gated_net $points $branch_master $prefix]
  # The gate's output net comes from synthesis unmarked, and the router had
  # taken one of the four onto M4 as a signal net.
  $gated_net setSigType CLOCK
  lappend branch_nets $gated_net
}

# Hub branch
# It runs back down the vertical arm beside the trunk through an ungated
# buffer that stands in for a root gate, with the same stage count as a
# tile branch. Its two nets carry about 3.0 kOhm on sign-off's extraction
# against a tile branch's 1.8, so the buffer takes the trunk's last stage
# but one, beside the centre node, and gains the last trunk buffer's delay.
set hub_root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hub_root_candidates 0]] clk_hub_root]
place_near $hub_root [expr {$centre_x - 2.0}] [expr {$centre_y - 0.5}]
[$hub_root findITerm A] connect [lindex $trunk_nets end-1]
set hub_net [odb::dbNet_create $block clk_hub_0]
$hub_net setSigType CLOCK
[$hub_root findITerm Y] connect $hub_net
$hub_pin connect $hub_net
lassign [pin_centre $hub_pin] hub_pin_x hub_pin_y
set hub_x [expr {$centre_x - 2.0}]
set points [points_towards $hub_x $centre_y $hub_x [expr {$hub_top + 1.5}] $branch_stages]
lappend branch_nets $hub_net {*}[insert_clock_chain $hub_net $points $branch_master clk_hub]

# Root of the top's own tree
set top_root [odb::dbInst_create $block [[ord::get_db] findMaster $top_root_master] clk_top_root]
place_near $top_root $centre_x [expr {$centre_y + 0.5}]
[$top_root findITerm A] connect $centre_net
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
[$top_root findITerm Y] connect $top_net
foreach iterm $top_sinks {
  $iterm connect $top_net
}
puts "flow: [llength $top_sinks] sinks of the top on clk_top"

# Legalize the scripted cells once, then hold them where they are.
detailed_placement
set scripted_nets [concat $trunk_nets $branch_nets]
set scripted_cells {}
foreach net [concat [list $clock_net] $scripted_nets] {
  set driver [net_driver $net]
  if {$driver ne ""} {
    lappend scripted_cells [$driver getInst]
  }
}
lappend scripted_cells $top_root
foreach inst $scripted_cells {
  $inst setPlacementStatus FIRM
}
foreach net [concat [list $clock_net] $scripted_nets] {
  assign_ndr -ndr clock_wide -net [$net getName]
  if {$net ne $centre_net} {
    set_dont_touch [$net getName]
  }
}
foreach inst $scripted_cells {
  if {$inst ne $hub_root && $inst ne $top_root} {
    set_dont_touch [$inst getName]
  }
}

# Port delays count from the registers' mean clock arrival, which the
# constraints can only give once the tree stands.
proc read_clock_constraints {} {
  global routing_layers
  set ::clock_tree_built 1
  read_constraints
  set_routing_layers -signal $routing_layers -clock M6-M7
  set_wire_rc -clock -layers {M6 M7}
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Spare flops (spare_*) have their clock tied off and no arrival.
proc top_register_arrivals {corner} {
  set values {}
  foreach pin [get_pins */CLK] {
    if {[get_property $pin is_register_clock] && ![string match spare_* [get_full_name $pin]]} {
      lappend values [clock_arrival $pin $corner]
    }
  }
  return $values
}

# The top's own tree
# Only clk_top is built, so the trunk and the branches stay as scripted.
# The top's own clock gates drive their eight to ten registers directly:
# given their nets too, the tree builder hung them 150 ps behind the rest.
# Registers far from the rest of their gate's registers join them, and a
# gate with registers out of reach then moves to their centre: u_config's
# gates stood 70 um below their shadow registers, whose split buffer left
# them the top's latest pins and the flat skew at 102 ps on sign-off's
# extraction.
set gathered [gather_gate_registers $gate_reach]
set moved [centre_gates_on_registers $gate_reach]
detailed_placement
puts "flow: $gathered registers gathered, $moved clock gates moved to their registers"
clock_tree_synthesis -clk_nets clk_top -root_buf $top_root_master -buf_list $top_tree_buffers
read_clock_constraints

# Far registers of the top's clock gates
# The three gates of u_config stand about 70 um below most of their shadow
# registers, which then saw 64 ps of clock slew at TT in sign-off.
set splits [split_far_gate_loads $gate_reach [lindex $top_tree_buffers 1]]
puts "flow: $splits clock gates split"
estimate_parasitics -placement
unset_timing_derate
lassign [statistics [top_register_arrivals slow]] mean low high spread
puts [format "flow: top tree as built %.1f .. %.1f ps at SS" $low $high]
read_clock_constraints

# Hub branch root
# The ungated buffer takes the size whose delay best matches a root gate,
# judged at both corners, because the hub's leg is longer than a tile's.
unset_timing_derate
set best ""
foreach master $hub_root_candidates {
  $hub_root swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  set mismatch [tap_mismatch]
  puts [format "flow: hub branch root %s, hub tap %.1f ps from the tiles' mean" $master $mismatch]
  if {$best eq "" || $mismatch < $best_mismatch} {
    set best $master
    set best_mismatch $mismatch
  }
}
$hub_root swapMaster [[ord::get_db] findMaster $best]
estimate_parasitics -placement
set_dont_touch [$hub_root getName]
puts "flow: hub branch root is $best"

# Balance of the top's tree
# The top's registers meet the hub's port registers at SS, which the port
# budgets count from. Those are among the first of the hub's registers to
# see the clock (463.6 ps against 454.4 to 501.5 on sign-off's extraction,
# release 1.1), so the target is the hub's tap plus the early latency of
# its view. Balanced on the middle of that latency instead, the top's
# registers came 54 ps after the port registers and set the latest clock
# pins of the engine. Buffers go in at the centre ahead of the top's root
# until the next one would overshoot.
set tap_slew [get_property [get_pins [$hub getName]/clk] slew_max_rise]
lassign [partition_latency vue_hub SS $tap_slew] hub_early hub_late
set target [expr {[dict get [tap_arrivals slow] u_hub] + $hub_early}]
set pads 0
while {1} {
  set mean [lindex [statistics [top_register_arrivals slow]] 0]
  if {$pads == 0} {
    set before $mean
  } else {
    set step [expr {($mean - $before) / $pads}]
    if {$target - $mean < $step / 2} {
      break
    }
  }
  if {$pads >= 30 || $mean >= $target} {
    break
  }
  set pad [insert_buffer -buffer_cell $pad_master -load_pins [list clk_top_root/A] \
    -location [list [expr {$centre_x + 1.0}] [expr {$centre_y + 1.0}]] -buffer_name clk_top_pad -net_name clk_top_pad]
  incr pads
  estimate_parasitics -placement
}
puts [format "flow: %d pad buffers ahead of the top's tree, mean arrival %.1f ps against %.1f ps at SS" $pads $mean $target]
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_top_pad* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend scripted_cells $inst
  }
}

# Timing repair, derates back
# Repair must leave the scripted cells and wires as they are.
read_clock_constraints
foreach inst $scripted_cells {
  if {[string match clk_top_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
set_dont_touch [$centre_net getName]
repair_timing -setup
hold_hub_ports_at_mean
repair_hold 10
detailed_placement
check_placement -verbose
global_connect

# Reports
read_clock_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -include_internal_latency -digits 1
unset_timing_derate
report_register_clock_slews
foreach corner {slow fast} {
  set arrivals [tap_arrivals $corner]
  dict for {name value} $arrivals {
    puts [format "clock: %s tap %s %.1f ps" $corner $name $value]
  }
  lassign [statistics [dict values $arrivals]] mean low high spread
  puts [format "clock: %s taps %.1f .. %.1f ps, spread %.1f ps" $corner $low $high $spread]
  lassign [statistics [top_register_arrivals $corner]] mean low high spread
  puts [format "clock: %s top registers mean %.1f, %.1f .. %.1f ps, spread %.1f ps" $corner $mean $low $high $spread]
  set lib_corner [expr {$corner eq "slow" ? "SS" : "FF"}]
  foreach inst [concat $tiles [list $hub]] {
    set pin [get_pins [$inst getName]/clk]
    lassign [partition_latency [[$inst getMaster] getName] $lib_corner [get_property $pin slew_max_rise]] early late
    set tap [dict get $arrivals [$inst getName]]
    puts [format "clock: %s %s registers about %.1f .. %.1f ps (view, derated)" $corner [$inst getName] \
            [expr {$tap + $early}] [expr {$tap + $late}]]
  }
}
read_clock_constraints
report_utilization clock
report_top_utilization clock
save_stage 5_clock 1

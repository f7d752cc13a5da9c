# scan replacement and stitching on the database

# Plain flops become their scan twins. ASAP7's scan flops have only QN, as
# the plain DFFHQN/DFFLQN do, so D, CLK and QN keep their nets and polarity.
# Flops with Q or an asynchronous reset have no twin and stop the flow.
# Spare cells (spare_*) stay plain and off the chains.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      set scan_name SDF${edge}x${drive}_ASAP7_75t_$vt
      set scan_master [$db findMaster $scan_name]
      if {$scan_master eq "NULL"} {
        error "scan: no scan twin $scan_name for [$inst getName]"
      }
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set group [$inst getGroup]
      odb::dbInst_destroy $inst
      set twin [odb::dbInst_create $block $scan_master $name]
      if {$group ne "NULL"} {
        $group addInst $twin
      }
      foreach {pin net} $nets {
        if {$net ne "NULL"} {
          [$twin findITerm $pin] connect $net
        }
      }
      if {$status ne "NONE" && $status ne "UNPLACED"} {
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
      }
      incr swapped
    } elseif {[regexp {^(DFF|DH|DL|SDF)} $master] && ![regexp {^SDF[HL]x} $master]} {
      error "scan: [$inst getName] is a $master, which has no scan twin"
    }
  }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

proc scan_net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_[regsub -all {[\[\]]} $name _]"]
    $bterm connect $net
  }
  return $net
}

# Drops a tie cell whose output no longer drives anything.
proc scan_remove_idle_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  set loads 0
  set driver ""
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [regexp {^TIE} [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_remove_idle_driver $old
  }
  $iterm connect $net
}

proc scan_output_net {inst} {
  set pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over bands of band_height um, alternating direction, so
# that consecutive flops are neighbours.
proc scan_serpentine {insts band_height} {
  set band [dbu $band_height]
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc scan_split {items count} {
  set parts {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($total * $i) / $count}]
    set last [expr {($total * ($i + 1)) / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# Stitches the placed scan flops into chains by location and writes their
# order. Rising-edge flops come first, then a lockup latch and the
# falling-edge flops, then one rising-edge flop so that every chain ends on
# a rising edge. Clock gates take scan_en on SE.
proc scan_stitch {chain_count order_file {band_height 8.0}} {
  global lockup_master port_buffer_master
  # At a level with partitions the low scan ports belong to them, and this
  # level's own chains take the ports above (scan_first_port in setup.tcl).
  set first_port [expr {[info exists ::scan_first_port] ? $::scan_first_port : 0}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_net_of_port scan_en]

  set rising {}
  set falling {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      lappend rising $inst
    } elseif {[regexp {^SDFL} $master]} {
      lappend falling $inst
    } elseif {[regexp {^ICG} $master]} {
      lappend gates $inst
    }
  }
  if {[llength $rising] < $chain_count} {
    error "scan: [llength $rising] rising-edge flops cannot end $chain_count chains"
  }

  foreach gate $gates {
    scan_connect $gate SE $enable
  }

  set rising_parts [scan_split [scan_serpentine $rising $band_height] $chain_count]
  set falling_parts [scan_split [scan_serpentine $falling $band_height] $chain_count]
  set latch_master [$db findMaster $lockup_master]
  set buffer_master [$db findMaster $port_buffer_master]
  set out [open $order_file w]
  puts $out "# chain position instance cell edge; each scan flop shifts SI to QN inverted"

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set rise [lindex $rising_parts $chain]
    set fall [lindex $falling_parts $chain]
    set elements {}
    if {[llength $fall] > 0} {
      foreach inst [lrange $rise 0 end-1] {
        lappend elements [list $inst rise]
      }
      lappend elements [list lockup latch]
      foreach inst $fall {
        lappend elements [list $inst fall]
      }
      lappend elements [list [lindex $rise end] rise]
    } else {
      foreach inst $rise {
        lappend elements [list $inst rise]
      }
    }

    set port_index [expr {$first_port + $chain}]
    set previous [scan_net_of_port "scan_in\[$port_index\]"]
    set previous_inst ""
    set position 0
    puts $out "chain $chain scan_in\[$port_index\] scan_out\[$port_index\] [llength $elements]"
    foreach element $elements {
      lassign $element inst edge
      if {$edge eq "latch"} {
        # Transparent while the clock is low, so the falling-edge flop
        # behind it takes the bit that the rising-edge flop held before
        # the last edge.
        set inst [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$inst findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$inst findITerm D] connect $previous
        set next [lindex $fall 0]
        lassign [scan_center $previous_inst] x0 y0
        lassign [scan_center $next] x1 y1
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $inst setPlacementStatus PLACED
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$inst findITerm Q] connect $previous
      } else {
        scan_connect $inst SI $previous
        scan_connect $inst SE $enable
        set previous [scan_output_net $inst]
      }
      puts $out "$chain $position [$inst getName] [[$inst getMaster] getName] $edge"
      set previous_inst $inst
      incr position
    }

    # scan_out was tied low in the RTL
    set port [$block findBTerm "scan_out\[$port_index\]"]
    if {$port eq "NULL"} {
      error "scan: port scan_out\[$port_index\] is missing"
    }
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      scan_remove_idle_driver $tied
    }
    set port_net [odb::dbNet_create $block "scan_out_$port_index"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [scan_center $previous_inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $elements] elements"
  }
  close $out

  # every scan flop must now be on a chain
  foreach inst [concat $rising $falling] {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [[$inst findITerm SE] getNet] ne $enable} {
      error "scan: [$inst getName] was left off the chains"
    }
  }
  puts "scan: [llength $rising] rising, [llength $falling] falling, [llength $gates] clock gates"
}

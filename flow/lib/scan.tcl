# Scan flop swap

# Return the scan twin of a flop master, or nothing
proc scan_master_name {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Cell area once every flop carries its scan twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_master_name [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$db getDbuPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Swap flops for scan flops, SE on the given net and SI tied low. Flops on
# the free clock net and those matching a pattern stay as they are.
proc swap_scan_flops {enable_net keep_patterns {free_clock_net NULL}} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # tie the scan inputs low until the chains are stitched
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $tie_net

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set twin [scan_master_name [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set keep [expr {$free_clock_net ne "NULL" && [[$inst findITerm CLK] getNet] eq $free_clock_net}]
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept kept, SE on [$enable_net getName]"
  return $swapped
}

# Order flops along a serpentine of horizontal bands, so that neighbours in a chain sit close
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Centre of a port, in database units
proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the flop nearest to a point out of a list: returns the flop and the rest
proc take_nearest {flops x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list [lindex $flops $best] [lreplace $flops $best $best]]
}

# Stitch scan flops into chains of equal length, from scan_in to scan_out
# ports. The flops are ordered along a serpentine, or taken in the order
# given when given_order is 1. With ends_near_ports at 1, each chain starts
# and ends on the free flops nearest its two ports.
proc stitch_chains {flops in_ports out_ports {given_order 0} {ends_near_ports 0}} {
  set block [ord::get_db_block]
  set count [llength $in_ports]
  set dbu [[ord::get_db] getDbuPerMicron]
  set heads {}
  set tails {}
  if {$ends_near_ports} {
    foreach in_port $in_ports out_port $out_ports {
      lassign [take_nearest $flops {*}[port_centre $in_port]] head flops
      lassign [take_nearest $flops {*}[port_centre $out_port]] tail flops
      lappend heads $head
      lappend tails $tail
    }
  }
  set ordered $flops
  if {!$given_order} {
    set ordered [serpentine_order $flops [expr {20 * $dbu}]]
  }
  set total [llength $ordered]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    if {$ends_near_ports} {
      set members [concat [lindex $heads $chain] $members [lindex $tails $chain]]
    }

    # drive the first SI from the chain's scan_in port
    set in_net [[$block findBTerm [lindex $in_ports $chain]] getNet]
    set previous $in_net
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # drive scan_out from the last QN through a buffer beside that flop
    set out_net [[$block findBTerm [lindex $out_ports $chain]] getNet]
    remove_drivers $out_net
    set index [regsub -all {\D} [lindex $out_ports $chain] {}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $previous
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $members]
  }
  puts "scan: [expr {$total + [llength $heads] + [llength $tails]}] flops in $count chains of [join [lsort -integer -unique $lengths] { to }]"
  return $lengths
}

# Remove the cells that drive a net, and what drove only them, back to the ties
proc remove_drivers {net} {
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
  }]
  foreach cell $drivers {
    set inputs [lmap iterm [$cell getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $cell
    foreach input $inputs {
      remove_unloaded_drivers $input
    }
  }
}

# Put a buffer into a net beside the given pins, which move to a new net:
# loads behind the buffer, or a driver ahead of it
proc split_net {net iterms master name x y} {
  set block [ord::get_db_block]
  set new_net [odb::dbNet_create $block ${name}_net]
  set driver_side 0
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver_side 1
    }
    $iterm disconnect
    $iterm connect $new_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$driver_side} {
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Position of a pin: its shape on a hardened block, else its cell's origin
proc iterm_position {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$inst getLocation]
}

# Remove the port buffers that drive nothing since the stitch
proc remove_idle_port_buffers {ports} {
  set block [ord::get_db_block]
  set removed 0
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
      }
    }
  }
  puts "scan: $removed idle port buffers removed"
}

# Buffer each scan port at its pin, and again beside the far end of its net
# when that lies more than far_um away. The nets between the south edge and
# the partitions cross a partition row, where no repeater can stand, so a
# strong driver takes the long span, and the span is kept from repair: in a
# trial, hold repair put a BUFx2 at its head, which cost 98 ps of setup.
proc buffer_scan_ports {ports far_um} {
  set block [ord::get_db_block]
  set far [expr {$far_um * [[ord::get_db] getDbuPerMicron]}]
  set strong BUFx12f_ASAP7_75t_R
  set plain BUFx4_ASAP7_75t_R
  set added 0
  set kept 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    lassign [port_centre $port] px py
    set index [regsub -all {\D} $port {}]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set spans 0
    foreach iterm [$net getITerms] {
      lassign [iterm_position $iterm] x y
      if {abs($x - $px) + abs($y - $py) > $far} {
        set master [expr {$direction eq "in" ? $plain : $strong}]
        split_net $net [list $iterm] $master scan_${direction}_far_$index $x $y
        incr added
        incr spans
      }
    }
    set master [expr {$direction eq "in" ? $strong : $plain}]
    set buffer [split_net $net [$net getITerms] $master scan_${direction}_port_$index $px $py]
    incr added
    if {$spans > 0} {
      set span [[$buffer findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet]
      $span setDoNotTouch 1
      incr kept
    }
  }
  puts "scan: $added buffers on [llength $ports] scan ports, $kept long spans kept from repair"
}

# Move scan ports along the south edge to the x of the cells on their nets,
# on free slots pitch_um apart from every other pin there
proc move_scan_pins {ports layer pitch_um margin_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db] getDbuPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set die [$block getDieArea]
  set low [expr {[$die xMin] + round($margin_um * $dbu)}]
  set high [expr {[$die xMax] - round($margin_um * $dbu)}]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $ports && [[$bterm getBBox] yMin] == [$die yMin]} {
      lappend taken [lindex [port_centre [$bterm getName]] 0]
    }
  }
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set sum 0
    set cells 0
    foreach iterm [$net getITerms] {
      incr sum [lindex [iterm_position $iterm] 0]
      incr cells
    }
    set want [expr {min($high, max($low, $sum / max($cells, 1)))}]
    for {set step 0} {1} {incr step} {
      set x [expr {$want + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
      if {$x < $low || $x > $high} {
        continue
      }
      set free 1
      foreach other $taken {
        if {abs($other - $x) < $pitch} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
    }
    lappend taken $x
    place_pin -pin_name $port -layer $layer -location [list [expr {double($x) / $dbu}] 0.25] \
      -pin_size {0.024 0.5} -force_to_die_boundary -placed_status
  }
  puts "scan: [llength $ports] scan pins moved beside their chains"
}

# Float the scan inputs for placement, so that the tie net pulls no flops together
proc release_scan_inputs {} {
  set block [ord::get_db_block]
  set net [$block findNet scan_tie_low]
  if {$net eq "NULL"} {
    return
  }
  set released 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      incr released
    }
  }
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $net
  puts "scan: $released scan inputs released for placement"
}

# Port names in bit order
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Remove the cells that drove a net nobody reads any more, back to the tie
proc remove_unloaded_drivers {net} {
  while {$net ne "" && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [lindex $inputs 0]
  }
}

# Hang a hardened block's chains between the given top ports
proc connect_block_chains {inst in_ports out_ports} {
  set block [ord::get_db_block]
  foreach in_port $in_ports out_port $out_ports chain [lsort -dictionary [lmap iterm [$inst getITerms] {
    expr {[string match scan_in* [[$iterm getMTerm] getName]] ? [[$iterm getMTerm] getName] : [continue]}
  }]] {
    set iterm [$inst findITerm $chain]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$block findBTerm $in_port] getNet]
    if {$old_net ne "NULL"} {
      remove_unloaded_drivers $old_net
    }

    # replace the port's tie driver by the block's scan output
    set out_iterm [$inst findITerm [string map {scan_in scan_out} $chain]]
    set out_net [[$block findBTerm $out_port] getNet]
    remove_drivers $out_net
    set unused [$out_iterm getNet]
    $out_iterm disconnect
    if {$unused ne "NULL" && [llength [$unused getITerms]] == 0 && [llength [$unused getBTerms]] == 0} {
      odb::dbNet_destroy $unused
    }
    $out_iterm connect $out_net
  }
}

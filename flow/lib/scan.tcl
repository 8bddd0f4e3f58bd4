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

# Stitch scan flops into chains of equal length, from scan_in to scan_out
# ports. The flops are ordered along a serpentine, or taken in the order
# given when given_order is 1.
proc stitch_chains {flops in_ports out_ports {given_order 0}} {
  set block [ord::get_db_block]
  set count [llength $in_ports]
  set dbu [[ord::get_db] getDbuPerMicron]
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

    # drive the first SI from the chain's scan_in port
    set in_net [[$block findBTerm [lindex $in_ports $chain]] getNet]
    set previous $in_net
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # drive scan_out from the last QN, through the port's buffer where synthesis left one
    set out_net [[$block findBTerm [lindex $out_ports $chain]] getNet]
    set buffer NULL
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set buffer $driver
      } else {
        $iterm disconnect
      }
    }
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
      [$buffer findITerm Y] connect $out_net
      lassign [[lindex $members end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    set old_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    remove_unloaded_drivers $old_net
    lappend lengths [llength $members]
  }
  puts "scan: $total flops in $count chains of [join [lsort -integer -unique $lengths] { to }]"
  return $lengths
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
    set drivers [lmap iterm [$out_net getITerms] {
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
    set unused [$out_iterm getNet]
    $out_iterm disconnect
    if {$unused ne "NULL" && [llength [$unused getITerms]] == 0 && [llength [$unused getBTerms]] == 0} {
      odb::dbNet_destroy $unused
    }
    $out_iterm connect $out_net
  }
}

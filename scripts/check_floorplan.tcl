# Floorplan and scan check

set check_design $::env(CHECK_DESIGN)
source flow/$check_design/setup.tcl
read_db [stage_db place]
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set failures 0
puts "check_floorplan: $check_design at place"

# Apply a test case, a Tcl file that damages the database so that the checks must fail
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_floorplan: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc read_summary {step} {
  set path [stage_dir place]/reports/$step.summary.txt
  if {![file exists $path]} {
    fail "no summary $path"
    return {}
  }
  set figures {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $handle
  return $figures
}

proc macros_of {master} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
  }]
}

# Check routing layers and supply pins
set top_layer [lindex [split $signal_layers -] 1]
set expected_top [dict get {zfe_partition M6 zfe M7} $check_design]
if {$top_layer eq $expected_top} {
  pass "signal routing up to $top_layer"
} else {
  fail "signal routing up to $top_layer, expected $expected_top"
}
set supply_layer [dict get {zfe_partition M6 zfe M9} $check_design]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers eq $supply_layer} {
    pass "$net_name pins on $supply_layer"
  } else {
    fail "$net_name pins on {$layers}, expected $supply_layer"
  }
}
set highest 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
set supply_top [dict get {zfe_partition 6 zfe 9} $check_design]
if {$highest == $supply_top} {
  pass "supply grid up to M$highest"
} else {
  fail "supply grid up to M$highest, expected M$supply_top"
}

# Check that no standard cell sits in a macro halo
proc check_halos {macros halo} {
  set margin [expr {round($halo * $::dbu) - 1}]
  set intruders 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
          [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] inside the halo of [$macro getName]"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell within $halo um of a macro"
  } elseif {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells inside macro halos"
  }
}

# Partition: utilization, SRAM pairs, pin edge and order
if {$check_design eq "zfe_partition"} {
  if {abs($target_utilization - 0.53) > 1e-6} {
    fail "target utilization $target_utilization, expected 0.53"
  }
  set first [read_summary global_place]
  if {[dict exists $first utilization_pct]} {
    set utilization [dict get $first utilization_pct]
    if {abs($utilization - 53.0) <= 1.5} {
      pass "utilization $utilization% at first placement"
    } else {
      fail "utilization $utilization% at first placement, expected 53 +- 1.5"
    }
  }

  set srams [macros_of $sram_master]
  if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs, expected 8"
  }
  set core [$block getCoreArea]
  set rows {}
  foreach sram $srams {
    dict lappend rows [[$sram getBBox] yMin] $sram
  }
  if {[dict size $rows] != 2} {
    fail "SRAMs in [dict size $rows] rows, expected 2"
  }
  set upper_y [lindex [lsort -integer [dict keys $rows]] end]
  set upper_top [expr {$upper_y + [[[lindex $srams 0] getMaster] getHeight]}]
  set gap [um [expr {[$core yMax] - $upper_top}]]
  if {$gap <= $sram_halo + 0.3} {
    pass "SRAM block [format %.2f $gap] um below the north core edge"
  } else {
    fail "SRAM block [format %.2f $gap] um below the north core edge"
  }
  set lowest_cell [$core yMax]
  dict for {y members} $rows {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    foreach {west east} $members {
      set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
        pass "pair [$west getName] and [$east getName] face each other"
      } else {
        fail "pair [$west getName] [$west getOrient] and [$east getName] [$east getOrient], expected MY and R0"
      }
      if {abs($channel - $pin_channel) <= 0.2} {
        pass "pin channel [format %.3f $channel] um"
      } else {
        fail "pin channel [format %.3f $channel] um, expected $pin_channel"
      }
    }
  }
  check_halos $srams $sram_halo

  set port_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {[$box yMin] != 0 || [[$box getTechLayer] getName] ne "M5"} {
      fail "port [$bterm getName] not on the south edge on M5"
    }
    dict set port_x [$bterm getName] [$box xMin]
  }
  set inputs_east 0
  set results_west [$block getDieArea]
  set results_west [$results_west xMax]
  dict for {name x} $port_x {
    if {[string match cube_* $name] || [string match cue_* $name]} {
      set inputs_east [expr {max($inputs_east, $x)}]
    } elseif {[string match res_* $name]} {
      set results_west [expr {min($results_west, $x)}]
    }
  }
  if {$inputs_east < $results_west} {
    pass "[dict size $port_x] ports on the south edge, cube and cue west of the results"
  } else {
    fail "cube and cue ports reach east of the first result port"
  }
}

# Top: partition rows, orientation and channel widths
if {$check_design eq "zfe"} {
  set partitions [macros_of $partition_master]
  if {[llength $partitions] != 6} {
    fail "[llength $partitions] partitions, expected 6"
  }
  set die [$block getDieArea]
  set xs {}
  set ys {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend xs [list [$box xMin] [$box xMax]]
    lappend ys [list [$box yMin] [$box yMax]]
    set north [expr {[$box yMin] > [$die yMax] / 2}]
    set expected [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] [$inst getOrient], expected $expected"
    }
  }
  set xs [lsort -unique -integer -index 0 $xs]
  set ys [lsort -unique -integer -index 0 $ys]
  set gaps [list west [um [lindex $xs 0 0]] east [um [expr {[$die xMax] - [lindex $xs end 1]}]] \
    south [um [lindex $ys 0 0]] north [um [expr {[$die yMax] - [lindex $ys end 1]}]] \
    central [um [expr {[lindex $ys 1 0] - [lindex $ys 0 1]}]]]
  for {set column 1} {$column < [llength $xs]} {incr column} {
    lappend gaps column$column [um [expr {[lindex $xs $column 0] - [lindex $xs $column-1 1]}]]
  }
  dict for {channel width} $gaps {
    set limit [expr {$channel in {north south} ? 6.0 : 12.0}]
    if {$width <= $limit + 1e-6 && $width > 0} {
      pass "$channel channel [format %.3f $width] um"
    } else {
      fail "$channel channel [format %.3f $width] um, limit $limit"
    }
  }
  check_halos $partitions $partition_halo

  set sides {cube_* west cue_* west det_* east clk south rst_n south test_mode south scan_* south}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == 0 ? "south" : "north"}]
    foreach {pattern expected} $sides {
      if {[string match $pattern [$bterm getName]]} {
        if {$side ne $expected} {
          fail "port [$bterm getName] on the $side edge, expected $expected"
        }
        break
      }
    }
  }
  pass "ports checked against their edges"
}

# Scan: every flop scanned, chains traced from scan_in to scan_out
set scan_flops {}
set plain_flops {}
set free_clock [$block findBTerm clk]
set free_clock [expr {$free_clock eq "NULL" ? "NULL" : [$free_clock getNet]}]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF} $name]} {
    if {$check_design eq "zfe" && [[$inst findITerm CLK] getNet] eq $free_clock} {
      continue
    }
    lappend plain_flops [$inst getName]
  }
}
set allowed [dict get {zfe_partition {} zfe {u_test_clock.* u_reset.u_sync.*}} $check_design]
foreach name $plain_flops {
  set kept 0
  foreach pattern $allowed {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {!$kept} {
    fail "flop $name is not a scan flop"
  }
}
# Find the next scan input behind a net, through repair buffers
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set lengths {}
set visited 0
foreach port [port_names scan_in*] {
  set net [[$block findBTerm $port] getNet]
  set length 0
  while {$net ne "NULL" && $length <= 10000} {
    set flop [next_scan_input $net]
    if {$flop eq "NULL"} {
      break
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length > 0} {
    lappend lengths $length
  }
  incr visited $length
}
if {[llength $lengths] == 0} {
  set lengths 0
}
if {$visited == [llength $scan_flops] && [llength $scan_flops] > 0} {
  pass "[llength $scan_flops] scan flops, all on [llength $lengths] chains"
} else {
  fail "[llength $scan_flops] scan flops, $visited on chains"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest <= 250} {
  pass "longest chain $longest flops"
} else {
  fail "longest chain $longest flops, limit 250"
}
if {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest} {
  pass "chains of $shortest to $longest flops, within 10%"
} else {
  fail "chains of $shortest to $longest flops, not within 10%"
}

if {$failures > 0} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"

# Top global route, second step: the guides of the scan port spans and the clock trunk
source flow/zfe/setup.tcl
# Global route never takes a net over a partition, not even on M7, which
# the partitions leave free: on run t7's routed database every gcell over a
# partition has its M7 capacity taken (9 of 9 tracks), so each scan port's
# long span ran along the central channel to a column channel and back
# under its pin (scan_out[25]: 151 um of M7 beside 141 um of M2 to M6, 239
# ps). The spans' guides are therefore drawn again for detailed route: a
# stack at each end, one M7 run from the far end's column to the port's row,
# and a jog on M6 along the outer channel to the port buffer's column. Each
# box is widened by a gcell on every side, so that the router has room.
proc gcell_box {grid die x y spread} {
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set xi [$grid getXIdx $x]
  set yi [$grid getYIdx $y]
  set xlo [lindex $xs [expr {max(0, $xi - $spread)}]]
  set ylo [lindex $ys [expr {max(0, $yi - $spread)}]]
  set xhi_index [expr {$xi + 1 + $spread}]
  set yhi_index [expr {$yi + 1 + $spread}]
  set xhi [expr {$xhi_index < [llength $xs] ? [lindex $xs $xhi_index] : [$die xMax]}]
  set yhi [expr {$yhi_index < [llength $ys] ? [lindex $ys $yhi_index] : [$die yMax]}]
  return [list $xlo $ylo $xhi $yhi]
}

# Gcells on each side of an M7 run. Three gcells (1.71 um) held a run over
# a partition beside a 0.544 um M7 supply strap, and where the scan ports of
# neighbouring chains share a column, two or three runs at once: in run t11
# detailed route left 19 of its 21 markers where scan_in_port_75 and 76,
# between x 390.45 and 392.16 um over u_partition_5, dropped to M6 and met
# the partition and the supply there.
set m7_spread 3

proc add_guide {net layer via_layer box {term 0}} {
  set tech [[ord::get_db] getTech]
  lassign $box xlo ylo xhi yhi
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $xlo $ylo $xhi $yhi] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# Guides of a via stack from M1 to M7 over a box
proc add_stack_guides {net box} {
  set layers {M1 M2 M3 M4 M5 M6 M7}
  for {set i 0} {$i < 6} {incr i} {
    add_guide $net [lindex $layers $i] [lindex $layers [expr {$i + 1}]] $box [expr {$i == 0}]
  }
}

# Draw a net's guides as a stack at the near end, and from each far end a
# stack, one M7 run in the far end's column to the near end's row, and an M6
# jog along that row to the near end's column
proc straighten_span {net near_end far_ends} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set near_box [$near_end getBBox]
  set px [expr {([$near_box xMin] + [$near_box xMax]) / 2}]
  set py [expr {([$near_box yMin] + [$near_box yMax]) / 2}]
  $net clearGuides
  add_stack_guides $net [gcell_box $grid $die $px $py 1]
  foreach iterm $far_ends {
    set box [$iterm getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    add_stack_guides $net [gcell_box $grid $die $fx $fy 1]
    # M7 from the far end's row to the near end's row, in the far end's column,
    # seven gcells wide
    lassign [gcell_box $grid $die $fx $fy $::m7_spread] xlo ylo1 xhi yhi1
    lassign [gcell_box $grid $die $fx $py $::m7_spread] - ylo2 - yhi2
    add_guide $net M7 M7 [list $xlo [expr {min($ylo1, $ylo2)}] $xhi [expr {max($yhi1, $yhi2)}]]
    # down to M6 and along the near end's row to its column
    add_guide $net M6 M7 [gcell_box $grid $die $fx $py 1]
    lassign [gcell_box $grid $die [expr {min($fx, $px)}] $py 1] xlo ylo - yhi
    lassign [gcell_box $grid $die [expr {max($fx, $px)}] $py 1] - - xhi -
    add_guide $net M6 M6 [list $xlo $ylo $xhi $yhi]
  }
}

proc straighten_scan_spans {} {
  set block [ord::get_db_block]
  if {[$block getGCellGrid] eq "NULL"} {
    error "straighten_scan_spans: no gcell grid; run global route first"
  }
  set spans 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || ![regexp {^scan_(in|out)_port_\d+_net$} [$net getName]]} {
      continue
    }
    set port_end {}
    set far_ends {}
    foreach iterm [$net getITerms] {
      if {[regexp {^scan_(in|out)_port_\d+$} [[$iterm getInst] getName]]} {
        set port_end $iterm
      } else {
        lappend far_ends $iterm
      }
    }
    if {$port_end eq "" || [llength $far_ends] == 0} {
      error "straighten_scan_spans: [$net getName] has no port buffer or no far end"
    }
    straighten_span $net $port_end $far_ends
    incr spans
  }
  puts "route: guides of $spans scan port spans drawn straight on M7"
  return $spans
}

# The clock trunk runs from its buffer beside the clk pin in the south edge
# channel to its buffer in the central channel. Global route took it round
# the east column channel in run t11 (93.4 ps of wire and a 281.6 ps slew at
# the central buffer, at SS), so its guides are drawn straight on M7 over the
# partition between them, with the jog in the south edge channel.
proc straighten_clock_trunk {} {
  set block [ord::get_db_block]
  set first [$block findInst clock_trunk_0]
  set second [$block findInst clock_trunk_1]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "straighten_clock_trunk: no clock_trunk_0 or clock_trunk_1"
  }
  set net [[$first findITerm Y] getNet]
  # The trunk also feeds the chain of the free-clock registers' buffers,
  # which gets its own run from its column
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[lsearch -exact [lmap iterm $loads {$iterm getInst}] $second] < 0} {
    error "straighten_clock_trunk: [$net getName] does not drive clock_trunk_1"
  }
  straighten_span $net [$first findITerm Y] $loads
  puts "route: guides of the clock trunk [$net getName] drawn straight on M7"
}

open_stage groute
straighten_scan_spans
straighten_clock_trunk
save_stage groute

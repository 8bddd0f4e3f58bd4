# Stronger drivers and own tie cells for the nets that break the slew limit,
# on the routed top
# Runs after the hold buffers are taken off (eco_unbuffer.tcl) and before the
# delay buffers (eco_delay.tcl), which mend any hold that the faster drivers
# break, in two sessions at the slow corner, where slews are longest.
# STEP=list extracts the routed database and writes a plan: for each net
# with a pin over the threshold, a stronger cell of its driver's family and
# threshold voltage, or, for a tie cell's net, a tie cell beside each load.
# Where the routed wire from the driver to that pin is long, a repeater goes
# halfway along it instead and drives the loads beyond, since a stronger
# driver does not shorten the wire: on run t15b the step had sized up
# wire4589 to a BUFx24, which still drove wire4588/A at 662.8 ps at SS over
# 141 um of straight way (425 um routed), and the scan enable's first net,
# net3788, sized up from BUFx12f to BUFx16f, still took 147 ps over 300 um
# of wire to the column gates' branch, which missed setup in shift by
# 25.7 ps.
# STEP=apply carries the plan out in a fresh session, legalises the changed
# and new cells with every other cell fixed, and routes their nets again
# within their old guides.
#
# The ECO runs no repair_design, whose new nets the incremental global route
# sent round the full central channel (run t8). On run t9 sign-off read 281
# pins over the limit at SS: placement repeaters (BUFx2 to BUFx12) driving
# long nets, scan flops driving the next chain's scan input, and the scan
# enables of two test clock gates, tied low by one TIELOx1 over a long net.
# A first trial made the swaps in the session that had extracted the
# database, and the detailed route then found thousands of untouched nets
# broken (pin not visited); the extraction is therefore kept to a session of
# its own, as in eco_unbuffer.tcl.
source flow/$::env(DESIGN)/setup.tcl
source flow/zfe/eco_lib.tcl
set step $::env(STEP)
set dir [stage_dir eco]
file mkdir $dir/reports
open_stage eco slow
set ::clock_tree_built 1

# The library's default maximum transition, in ps, which sign-off holds at
# every corner, and the share of it above which a net is repaired, for the
# change of the wires once the net is routed again
set slew_limit 320.0
set slew_threshold [expr {0.94 * $slew_limit}]
# A driver is made stronger by the ratio of its worst pin's slew to the limit
# times this margin, rounded up to the next drive of its family
set slew_margin 1.3
# Routed length from the driver to the worst pin, in um, from which the net
# gets a repeater halfway along its wire, and that repeater's cell in the
# driver's threshold voltage
set slew_split_length 100.0
set slew_split_cell BUFx8
set plan_file $dir/eco_slew.txt

# Cells of one family: same function, same threshold voltage, the drive as
# the number after x, an f marking a variant of the same drive
proc family_masters {stem flavour} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${stem}x(\\d+)(f?)_ASAP7_75t_${flavour}\$" [$master getName] -> drive variant]} {
        lappend found [list $drive [expr {$variant eq "f"}] [$master getName]]
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $found]]
}

# Where a net's routed wire from its driver to a pin is at least
# slew_split_length long: that length in um, the point halfway along it and
# the loads whose wire passes that point, as names of instance and pin;
# otherwise ""
proc split_point {net load} {
  set graph [route_graph $net]
  if {$graph eq ""} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return ""
  }
  lassign [route_tree $graph [route_node $graph $driver]] distance parent
  set end [route_node $graph $load]
  if {![dict exists $distance $end]} {
    return ""
  }
  set length [dict get $distance $end]
  if {$length < $::slew_split_length * $::dbu} {
    return ""
  }
  # The first node beyond half the length, going up from the pin
  set half [expr {$length / 2.0}]
  set beyond $end
  while {[dict get $distance [dict get $parent $beyond]] > $half} {
    set beyond [dict get $parent $beyond]
  }
  set before [dict get $parent $beyond]
  lassign $before x1 y1
  lassign $beyond x2 y2
  set t [expr {($half - [dict get $distance $before]) / double([dict get $distance $beyond] - [dict get $distance $before])}]
  set x [expr {round($x1 + $t * ($x2 - $x1))}]
  set y [expr {round($y1 + $t * ($y2 - $y1))}]
  # Loads whose way up to the driver passes the node beyond half
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set node [route_node $graph $iterm]
    while {$node ne "" && $node ne $beyond} {
      set node [expr {[dict exists $parent $node] ? [dict get $parent $node] : ""}]
    }
    if {$node eq $beyond} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return [list [expr {$length / double($::dbu)}] $x $y $loads $beyond]
}

# The pieces of a net's routed wire on either side of a split at the node
# beyond half: those below that node, which the repeater's net takes, and the
# others, which stay with the driver; the piece that holds the split point
# goes to both. Each piece as {x1 y1 x2 y2 layer}.
proc split_pieces {net beyond} {
  set graph [route_graph $net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [route_tree $graph [route_node $graph $driver]] distance parent
  set near {}
  set far {}
  dict for {node up} $parent {
    if {$up eq ""} {
      continue
    }
    set layer M2
    foreach edge [dict get $graph $node] {
      if {[lindex $edge 0] eq $up} {
        set layer [lindex $edge 2]
      }
    }
    set piece [list {*}$node {*}$up $layer]
    if {$node eq $beyond} {
      lappend near $piece
      lappend far $piece
      continue
    }
    set walk $node
    while {$walk ne "" && $walk ne $beyond} {
      set walk [dict get $parent $walk]
    }
    if {$walk eq $beyond} {
      lappend far $piece
    } else {
      lappend near $piece
    }
  }
  return [list $near $far]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

if {$step eq "list"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/eco_slew.spef
  # The extraction does not annotate the timer; the written parasitics do
  read_spef $dir/eco_slew.spef
  read_flow_constraints
  set_propagated_clock [all_clocks]

  # Worst slew over the threshold on each net, and its pin
  set worst [dict create]
  set worst_pin [dict create]
  set over 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_threshold} {
      continue
    }
    if {$slew > $slew_limit} {
      incr over
    }
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: pin [get_full_name $pin] ([format %.0f $slew] ps) has no net in the database, left"
      continue
    }
    set name [[$iterm getNet] getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
      dict set worst_pin $name $iterm
    }
  }
  puts "eco: $over pins over $slew_limit ps at SS, [dict size $worst] nets over [format %.0f $slew_threshold] ps"

  set block [ord::get_db_block]
  set plan {}
  set left 0
  dict for {name slew} $worst {
    set net [$block findNet $name]
    set text [format "eco: net %s %.0f ps" $name $slew]
    if {[$net getSigType] eq "CLOCK"} {
      puts "$text, a clock net, left to the tree"
      incr left
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] isBlock]} {
      puts "$text, driven by a port or a partition, left"
      incr left
      continue
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_} $master]} {
      lappend plan [list tie $name $master]
      puts "$text, a tie cell of its own beside each load"
      continue
    }
    if {![regexp {^(.+?)x(\d+)f?_ASAP7_75t_(SL|L|R)$} $master -> stem drive flavour]} {
      puts "$text, driver $master of no family, left"
      incr left
      continue
    }
    set split [split_point $net [dict get $worst_pin $name]]
    if {$split ne ""} {
      lassign $split length x y loads beyond
      set cell ${slew_split_cell}_ASAP7_75t_$flavour
      lappend plan [list split $name $x $y $cell $loads $beyond]
      puts [format "%s, %.0f um of wire to %s: a %s at %.1f %.1f um drives %d of %d loads" $text \
        $length [[[dict get $worst_pin $name] getInst] getName]/[[[dict get $worst_pin $name] getMTerm] getName] $cell \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads] [expr {[llength [$net getITerms]] - 1}]]
      continue
    }
    set target [expr {$drive * $slew / $slew_limit * $slew_margin}]
    set choice ""
    foreach item [family_masters $stem $flavour] {
      lassign $item size variant candidate
      if {$size > $drive} {
        set choice $candidate
        if {$size >= $target} {
          break
        }
      }
    }
    if {$choice eq ""} {
      puts "$text, driver $master is its family's strongest, left"
      incr left
      continue
    }
    lappend plan [list size [$driver getName] $choice]
    puts "$text, [$driver getName] $master to $choice"
  }
  set handle [open $plan_file w]
  foreach item $plan {
    puts $handle $item
  }
  close $handle
  puts "eco: [llength $plan] repairs planned, $left nets left"
  exit
}

# STEP=apply, in a session without extraction
read_spef $dir/eco_slew.spef
read_flow_constraints
set_propagated_clock [all_clocks]
set handle [open $plan_file]
set plan [split [string trim [read $handle]] \n]
close $handle
puts "eco: [llength $plan] repairs planned"
if {[llength $plan] == 0} {
  exit
}
report_worst_slack -max
report_worst_slack -min

# The nets keep the guides of the detailed route's global route, and each
# moved or new pin gets guides from its gcell to where the pin was: a global
# route of the changed nets, incremental or not, counts the central channel
# as full, and in a first trial it sent nets of up to three partition pins
# round the channel (net3097: 379 ps before, 2,579 ps after).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

# A box widened to whole gcells
proc gcell_box {rect} {
  set x0 [lindex $::grid_x 0]
  set y0 [lindex $::grid_y 0]
  set x1 [expr {$x0 + (([$rect xMin] - $x0) / $::step_x) * $::step_x}]
  set y1 [expr {$y0 + (([$rect yMin] - $y0) / $::step_y) * $::step_y}]
  set x2 [expr {$x0 + (([$rect xMax] - $x0 + $::step_x - 1) / $::step_x) * $::step_x}]
  set y2 [expr {$y0 + (([$rect yMax] - $y0 + $::step_y - 1) / $::step_y) * $::step_y}]
  if {$x2 == $x1} {
    incr x2 $::step_x
  }
  if {$y2 == $y1} {
    incr y2 $::step_y
  }
  return [list $x1 $y1 $x2 $y2]
}

proc box_union {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
}

proc add_guide {net layer via box term} {
  set made [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] [odb::new_Rect {*}$box] 0]
  if {$term} {
    $made setIsConnectedToTerm 1
  }
}

# Guides over one box on every routing layer from M2 to the top one given
proc guide_stack {net box {top M7}} {
  foreach layer {M2 M3 M4 M5 M6 M7} next {M3 M4 M5 M6 M7 M7} {
    if {$layer eq $top} {
      add_guide $net $layer $layer $box 0
      break
    }
    add_guide $net $layer $next $box 0
  }
}

# Where each pin of a cell to be changed lies now, by cell and pin name
proc record_pins {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set ::old_pins [$inst getName]/[[$iterm getMTerm] getName] [gcell_box [$iterm getBBox]]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set old_pins [dict create]
set sized 0
set ties 0
set splits 0
set new_nets {}
foreach item $plan {
  lassign $item kind name master
  if {$kind eq "split"} {
    # A repeater halfway along the wire drives the loads beyond it on a net
    # of its own. Each of the two nets gets guides over its own side of the
    # old wire, each piece on its own layer with the layers below it at its
    # ends, and over each of its pins; the repeater's pins' guides reach back
    # to the planned point. With a copy of the old net's guides on both nets,
    # one worker of the router's first pass ran for over 30 minutes (second
    # trial on run t16); with every piece on M2 to M7 the router took the
    # lower layers, and the scan enable's first net, split in two, took
    # 217 ps where the whole had taken 172 ps on M6 and M7 (third trial).
    lassign $item kind name x y master loads beyond
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 94 "planned net $name not found"
    }
    lassign [split_pieces $net $beyond] near_pieces far_pieces
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_split_$splits]
    set split_net [odb::dbNet_create $block eco_split_net_$splits]
    foreach load $loads {
      set iterm [find_iterm $load]
      if {$iterm eq ""} {
        utl::error FLW 95 "planned load $load not found"
      }
      $iterm disconnect
      $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $buffer setPlacementStatus PLACED
    $net clearGuides
    foreach target [list $net $split_net] pieces [list $near_pieces $far_pieces] {
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2 layer
        add_guide $target $layer $layer [gcell_box [odb::new_Rect [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
          [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]] 0
        # The layers below the piece at its two ends, where vias joined it
        foreach point [list [list $x1 $y1] [list $x2 $y2]] {
          lassign $point px py
          guide_stack $target [gcell_box [odb::new_Rect $px $py [expr {$px + 1}] [expr {$py + 1}]]] $layer
        }
      }
      foreach iterm [$target getITerms] {
        set box [gcell_box [$iterm getBBox]]
        add_guide $target M1 M2 $box 1
        guide_stack $target $box
      }
    }
    set point [gcell_box [odb::new_Rect $x $y [expr {$x + 1}] [expr {$y + 1}]]]
    dict set old_pins eco_split_$splits/A $point
    dict set old_pins eco_split_$splits/Y $point
    incr splits
    continue
  }
  if {$kind eq "size"} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      utl::error FLW 90 "planned cell $name not found"
    }
    record_pins [$block findInst $name]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    incr sized
    continue
  }
  # A tie cell beside each load of the net, on a net of its own
  set net [$block findNet $name]
  set tie_master [[ord::get_db] findMaster $master]
  set old ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      continue
    }
    set load [$iterm getInst]
    set tie [odb::dbInst_create $block $tie_master eco_tie_$ties]
    lassign [$load getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block eco_tie_net_$ties]
    $iterm disconnect
    $iterm connect $tie_net
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $tie_net
      }
    }
    lappend new_nets $tie_net
    incr ties
  }
  # The old tie cell drives nothing now
  if {[llength [$net getITerms]] <= 1} {
    odb::dbNet_destroy $net
    if {$old ne ""} {
      odb::dbInst_destroy $old
    }
  }
}
puts "eco: $sized drivers made stronger, $splits repeaters put halfway along long wires, $ties tie cells added"
global_connect

# Cells that were there keep their place: only new and resized cells are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Each pin of a new, resized or moved cell: its wire goes, and guides join
# its gcell to where it was
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $new_nets $net] >= 0} {
      continue
    }
    dict set touched [$net getName] $net
    set box [gcell_box [$iterm getBBox]]
    set key $name/[[$iterm getMTerm] getName]
    set span [expr {[dict exists $old_pins $key] ? [box_union $box [dict get $old_pins $key]] : $box}]
    add_guide $net M1 M2 $box 1
    add_guide $net M2 M2 $span 0
    add_guide $net M2 M3 $span 0
    add_guide $net M3 M3 $span 0
    # A repeater's pins reach the old wire at its planned point on whichever
    # layer the wire took there: with M1 to M3 alone the router refused the
    # split nets' guides as unconnected (DRT-0218, first trial on run t16)
    if {[string match eco_split_* $name]} {
      guide_stack $net $span
    }
    incr added
  }
}
# A new tie net gets guides over its two pins' gcells
foreach net $new_nets {
  set span ""
  foreach iterm [$net getITerms] {
    set box [gcell_box [$iterm getBBox]]
    add_guide $net M1 M2 $box 1
    set span [expr {$span eq "" ? $box : [box_union $span $box]}]
  }
  add_guide $net M2 M2 $span 0
  add_guide $net M2 M3 $span 0
  add_guide $net M3 M3 $span 0
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again within their guides, $added pins given guides"
# Keep the repaired database for a second route in a fresh session
# (eco_retry.tcl with RETRY=slew), in case the router stops
file delete $dir/retry_slew.odb $dir/retry_slew_nets.txt
if {[catch {route_detailed $dir/reports/eco_slew_drc.rpt} message]} {
  set names [lsort -unique [concat [dict keys $touched] [pins_without_access $message]]]
  write_db $dir/retry_slew.odb
  set handle [open $dir/retry_slew_nets.txt w]
  puts $handle [join $names \n]
  close $handle
  puts "eco: the route stopped, the repaired database kept for a second route of [llength $names] nets: [lindex [split $message \n] 0]"
  exit
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
save_stage eco

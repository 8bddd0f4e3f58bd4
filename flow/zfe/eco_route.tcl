# Routed repairs on the ECO database
# Runs in a session of its own, because after swapMaster the session that
# swapped reads worst slacks of -640 to -880 ps that a fresh session does not,
# and repairs there added thousands of buffers in a trial on the partition.
source flow/$::env(DESIGN)/setup.tcl
source flow/zfe/eco_lib.tcl
open_stage_corners eco
set ::clock_tree_built 1
set dir [stage_dir eco]
file mkdir $dir/reports

# The swaps kept every wire, so the routed database's parasitics still hold
foreach corner {slow fast} {
  read_spef -corner $corner $dir/droute.spef
}
# The constraints are read after the parasitics: the port budgets count from
# the registers' mean clock arrival, which they measure when they are read,
# as sign-off does. Read before, they took a later register as the mean on
# run t8 (det_tready read -25.9 ps here against -160.3 ps in sign-off).
read_flow_constraints
set_propagated_clock [all_clocks]
report_stage eco held
report_clock_tree eco held

# New hold buffers, as a percentage of the cells
set eco_hold_buffer_percent 10
# Clock pin slew, in ps at the slow corner, above which a clock driver is
# repaired. The sign-off holds clock pins to 60 ps at the typical corner,
# where run t9 read 0.92 to 0.95 times the slow corner's slew: 63.9 ps at TT
# against 69.5 ps at SS on four registers that a BUFx12f drove 94 um away
# from its other four, under the 80 ps that this step then used.
set eco_clock_slew 62

# Repairs that need new or larger cells, and the nets that they touch are
# routed again. The database with the swaps alone stays if the router stops.

# A register whose clock pin sees more slew than eco_clock_slew at the slow
# corner is moved to the nearest clock net of its own gate or root that a
# tree buffer drives within eco_clock_reach of it and that clocks registers
# already, so that it takes that net's arrival. Only where no such net lies
# near is the driver sized up, or, where the driver is the strongest of its
# kind, a repeater put halfway along the wire. In run t10 a buffer beside four
# far registers clocked them 94 ps later than the tree had, and setup and
# hold missed on them. In runs t11 and t12 the sizing made the tree's
# level-2 buffer clkbuf_2_1__f_clock_top_clk_c_0_net_regs a BUFx16f, which
# drove part_cube_valid[4]_reg 71 um away beside leaves up to 92 um away:
# legalised 2 um off and routed again, its net took the leaf that clocks the
# cube port's registers from 59 to 91 ps at SS. That leaf's six registers
# then came 35 ps later after the ECO than after detailed route: the whole
# block's skew read 105.8 ps at SS (88.2 ps before the ECO), the port skew
# 59.0 ps (u_cube_port.ready_reg_reg), and the hold misses at FF from
# u_cube_port.main_dest to part_cube_valid and bus_select followed.
set eco_clock_sizes {
  ICGx1 ICGx4 ICGx2 ICGx4 ICGx3 ICGx4
  BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx8 BUFx8 BUFx12f BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f
}
# Farthest tree buffer, in um, to which a register over the slew limit is moved
set eco_clock_reach 50.0
# Each pass sizes up or buffers the nets still over the limit, so that a
# driver sized up to the strongest of its kind and still over gets its
# repeater in the next pass. Run t12 ran three passes: the second put 6
# repeaters halfway to the far pins, in the full central channel, and the
# incremental global route sent their input nets up to 191 um beyond their
# pins' box (clknet_1_1__leaf_clock_top_clk_a_1_net from the east column
# channel round the south edge). Setup then read -553.8 ps at SS after the
# second route (u_cue_decoder.ready_reg_reg), against -180.2 ps before the
# repairs; the link to the detours was not traced. One pass is kept until
# such repeaters get guides of their own.
set eco_clock_passes 1
# Nets whose pins the clock repair changed without a cell changing
set ::clock_moved_nets [dict create]

# The net that a clock net's tree hangs from: up through buffers to the
# output of the first clock gate, or to the clock port's net
proc clock_domain_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Nets below a domain net, through buffers only, that a buffer drives and
# that clock at least one register, with their driver
proc clock_leaf_nets {domain} {
  set found {}
  set queue [list $domain]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]
                && ![[$inst getMaster] isBlock]} {
        incr registers
      }
    }
    set driver [net_driver $net]
    if {$registers > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend found [list $net $driver]
    }
  }
  return $found
}

# Move a register's clock pin to the nearest leaf of its own domain within
# reach, nearer than its driver by half; return 1 if moved
proc move_to_near_leaf {iterm} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set net_name [$net getName]
  lassign [$driver getLocation] dx dy
  set limit [expr {min($::eco_clock_reach * $dbu, (abs($dx - $x) + abs($dy - $y)) / 2.0)}]
  set best ""
  foreach item [clock_leaf_nets [clock_domain_net $net]] {
    lassign $item leaf leaf_driver
    if {$leaf eq $net} {
      continue
    }
    lassign [$leaf_driver getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  dict set ::clock_moved_nets [$best getName] $best
  # A tree buffer left without loads goes, with its net
  if {[llength [$net getITerms]] == 1} {
    set input_net [[$driver findITerm A] getNet]
    dict set ::clock_moved_nets [$input_net getName] $input_net
    if {[dict exists $::clock_moved_nets $net_name]} {
      dict unset ::clock_moved_nets $net_name
    }
    puts "eco: [$driver getName] left without loads, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } else {
    dict set ::clock_moved_nets $net_name $net
  }
  puts [format "eco: %s moved from %s to %s, whose driver lies %.1f um away" \
    [[$iterm getInst] getName] $net_name [$best getName] [expr {double($best_distance) / $dbu}]]
  return 1
}

proc repair_clock_slew {} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set sized 0
  set buffered 0
  set moved 0
  set kept 0
  set first_nets -1
  for {set pass 1} {$pass <= $::eco_clock_passes} {incr pass} {
    set nets [dict create]
    set over [dict create]
    foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */clk]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $::eco_clock_slew} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
        dict lappend over [get_full_name $net] $pin
      }
    }
    if {$first_nets < 0} {
      set first_nets [dict size $nets]
    }
    puts "eco: clock slew pass $pass, [dict size $nets] nets over $::eco_clock_slew ps"
    if {[dict size $nets] == 0} {
      break
    }
    dict for {name net} $nets {
      # A net that also drives tree buffers or gates is left as it is: a
      # change of its pins or its driver routes it again, and its subtree's
      # arrival moves with it. On run s9 this step moved part_cube_valid[4]_reg
      # off clknet_2_1__leaf_clock_top_clk_c_0_net_regs, whose route then
      # went from 3.0 to 8.4 kOhm, and the cube port's leaf behind it came
      # 46 ps later at SS (port skew 67.0 ps, hold at FF into
      # u_cube_port.main_valid_reg -15.3 ps).
      set tree_loads 0
      foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match BUF* [$master getName]] || [string match ICG* [$master getName]])} {
          incr tree_loads
        }
      }
      if {$tree_loads > 0} {
        puts "eco: $name drives $tree_loads tree cells, left as it is"
        incr kept
        continue
      }
      # Registers first: each that a near leaf takes is off the net
      set left {}
      foreach pin [dict get $over $name] {
        lassign [sta::sta_to_db_pin $pin] iterm
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]
            && ![[$inst getMaster] isBlock] && [move_to_near_leaf $iterm]} {
          incr moved
        } else {
          lappend left $pin
        }
      }
      if {[llength $left] == 0} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set stronger {}
      if {[regexp {^([A-Z]+x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> kind flavour]
          && [dict exists $::eco_clock_sizes $kind]} {
        set stronger [get_lib_cells -quiet */[dict get $::eco_clock_sizes $kind]_ASAP7_75t_$flavour]
      }
      if {[llength $stronger] > 0} {
        replace_cell $cell [lindex $stronger 0]
        incr sized
        continue
      }
      set loads $left
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [sta::sta_to_db_pin $load] iterm
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
      set x [expr {(double($sum_x) / [llength $loads] + $driver_x) / 2 / $dbu}]
      set y [expr {(double($sum_y) / [llength $loads] + $driver_y) / 2 / $dbu}]
      insert_buffer -buffer_cell [lindex $::clock_buffers end] -net $net -load_pins $loads \
        -location [list $x $y] -buffer_name eco_clock_buffer_$buffered -net_name eco_clock_net_$buffered
      incr buffered
    }
  }
  puts "eco: clock slew over $::eco_clock_slew ps on $first_nets nets, $moved registers moved to a near leaf, $sized drivers sized up, $buffered repeaters added, $kept tree nets left"
}

proc route_repairs {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_clock_slew
  # No repair_design here: on run t8 its 56 buffers split long nets in the
  # central channel, whose tracks the global route counts as full, and the
  # incremental global route sent 31 of the new nets out through the outer
  # channels (up to 239 um beyond their pins' box; net7891 then read 114 fF
  # and 1,738 ps at SS). Guides drawn over their pins instead kept the second
  # route going for over 95 minutes without an end. The 66 slew misses that
  # it found stay for sign-off's electrical check.
  if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::eco_hold_buffer_percent} message]} {
    puts "eco: hold repair stopped: $message"
  }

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

  # Take the wires off every net with a new, resized or moved cell on it
  set touched [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {![dict exists $before $name]} {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Clock nets whose register pins the clock repair moved
  dict for {name net} $::clock_moved_nets {
    dict set touched $name $net
  }

  # Route the nets of detailed route's last markers again too. In run t6
  # three shorts at a partition corner stayed through its last 20 iterations.
  set marked 0
  set handle [open [stage_dir droute]/reports/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr marked
        }
      }
    }
  }
  close $handle
  puts "eco: $marked nets of the detailed route's markers to route again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $added cells added, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file [stage_dir eco]/reports/congestion_eco.rpt

  # Keep the repaired database for a second route in a fresh session, in
  # case the router stops
  set failed [catch {route_detailed [stage_dir eco]/reports/eco_route_drc.rpt} message]
  if {$failed} {
    set marked {}
    if {[regexp {route left \d+ markers} $message]} {
      set marked [marker_nets [stage_dir eco]/reports/eco_route_drc.rpt]
    }
    set names [concat [dict keys $touched] [pins_without_access $message] $marked]
    write_db [stage_dir eco]/retry.odb
    set handle [open [stage_dir eco]/retry_nets.txt w]
    puts $handle [join [lsort -unique $names] \n]
    close $handle
    puts "eco: repaired database kept for a second route of [llength [lsort -unique $names]] nets"
    error $message
  }
  check_placement -verbose
}

# The routed repairs run unless ECO_ROUTE is 0
file delete [stage_dir eco]/retry.odb [stage_dir eco]/retry_nets.txt
set misses [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
puts "eco: $misses endpoints miss hold before the routed repairs"
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
  puts "eco: routed repairs are off (ECO_ROUTE), $misses endpoints stay short of hold"
} else {
  set_flow_dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[catch {route_repairs} message]} {
    puts "eco: routed repairs stopped, the swapped database stays: [lindex [split $message \n] 0]"
  } else {
    report_stage eco
    report_clock_tree eco
    save_stage eco
  }
}

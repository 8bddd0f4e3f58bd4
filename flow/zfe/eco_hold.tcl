# Top hold ECO on the routed database, after the SLVT swaps of the ECO stage.
# Each SLVT data cell on a path that misses hold is swapped to LVT, where its
# setup slack allows. The flavours share footprint and pins, so the routing
# stays as it is. Hold buffers follow only where misses are left and only on
# request, because the router's incremental mode, which they need, stopped on
# a heap underflow (GRT-0183) after global route at this level. RVT is not
# used: the platform's fast and slow RVT views differ in their arcs
# (STA-1111), and in a trial on the global-route database swaps to RVT
# turned the worst slack to -781.7 ps on paths that report_checks did not
# list.
source flow/zfe/setup.tcl
open_stage_corners eco
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set dir [stage_dir eco]
file mkdir $dir/reports

# The swaps kept every wire, so the routed database's parasitics still hold
foreach corner {slow fast} {
  read_spef -corner $corner $dir/droute.spef
}
report_stage eco swapped
report_clock_tree eco swapped

# Setup slack, in ps at the slow corner, that a cell's output keeps before it
# is swapped.
set setup_guard 40
# New hold buffers, as a percentage of the cells
set eco_hold_buffer_percent 10
set block [ord::get_db_block]
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  set before $swapped
  # Collect the cells' output pins first, since a swap retimes the design and
  # leaves the paths found before it invalid. Ports are left out.
  set pins [dict create]
  # Only the data path counts: the points up to the startpoint are the
  # launching clock's, which the swaps leave alone.
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {$data && [get_property $pin direction] eq "output" && [string first / $name] > 0} {
        dict set pins $name 1
      }
      if {$name eq $start} {
        set data 1
      }
    }
  }
  foreach pin_name [dict keys $pins] {
    set pin [get_pins [string map {\[ \\[ \] \\]} $pin_name]]
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [string match ICG* $master] ||
        [regexp {^(clkbuf|clock_|free_clock)} [$inst getName]]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
      continue
    }
    set slower [[ord::get_db] findMaster ${stem}L]
    set setup [get_property $pin slack_max]
    if {$slower eq "NULL" || $setup eq "" || $setup < $setup_guard} {
      continue
    }
    $inst swapMaster $slower
    incr swapped
  }
  puts "eco: round $round, [llength $paths] endpoints within the hold margin, $swapped cells swapped to LVT"
  if {$swapped == $before} {
    break
  }
}
report_stage eco
report_clock_tree eco
save_stage eco

# Paths that no swap mends, such as the scan paths from one flop's output to
# the next one's scan input, get hold buffers, and the nets that these touch
# are routed again. The database with the swaps alone is saved first, and
# stays if the router stops.
proc route_hold_buffers {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::eco_hold_buffer_percent
  # Cells that were there keep their place: only the new buffers are legalised
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $added hold buffers added, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file [stage_dir eco]/reports/congestion_eco.rpt
  detailed_route -output_drc [stage_dir eco]/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_placement -verbose
}

# The step is off unless ECO_HOLD_BUFFERS is 1: its incremental detailed
# route of the whole top has not been run to its end yet, and run t5 went to
# GDS without it.
set misses [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
puts "eco: $misses endpoints miss hold after the swaps"
set buffers [expr {[info exists ::env(ECO_HOLD_BUFFERS)] && $::env(ECO_HOLD_BUFFERS) eq "1"}]
if {$misses > 0 && !$buffers} {
  puts "eco: hold buffers are off (ECO_HOLD_BUFFERS), $misses endpoints stay short"
} elseif {$misses > 0} {
  set_flow_dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[catch {route_hold_buffers} message]} {
    puts "eco: hold buffers not routed, the swapped database stays: $message"
  } else {
    report_stage eco
    report_clock_tree eco
    save_stage eco
  }
}

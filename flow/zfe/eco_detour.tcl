# Detoured repeaters off the paths that miss setup, on the routed top
# Two sessions, as in eco_slew.tcl. STEP=list, at the slow corner, extracts
# the routed database and lists each run of repeaters on a path that misses
# setup (one repeater, or several that each drive only the next) whose wires
# run far beyond the straight way through the channels from the run's driver
# to its load. With PLAN_APPEND=1 a second listing, in another mode's
# constraints (shift, where the test clock controller's enables are timed
# against the phase gates), adds to the plan. STEP=apply, in a session
# without extraction, spreads each run's repeaters evenly along that way,
# legalises them with every other cell fixed, draws their nets' guides along
# the way and routes them again.
#
# Global route never takes a net over a partition, and where the central
# channel is full it sends a net round the outer channels. On run t11 the
# five worst paths (-209.9 to -103.8 ps at SS) each ran from a BUFx24 in the
# central channel at x 232 um to an operand register of the middle column in
# the east column channel (x 309 um, y 95 um) through a wire repeater that
# the repair after global route had put on that detour, in the west column
# channel at x 163 um, y 79 um: 286 to 321 ps of wire for 112 um of
# straight way. The router's markers, not the capacity of global route,
# decide whether the straight way fits. On run t12, which moved single
# repeaters only, the two worst paths left each ran through two: from
# threshold[4]_reg to u_angle_zoom.report_reg (-50.9 ps at SS), whose
# repeaters stood in the west column channel and the south edge channel,
# 300 um beyond the way, and from u_test_clock.state[0]_reg to phase gate
# B's enable in shift and capture (-20.9 ps), 172 um beyond.
source flow/$::env(DESIGN)/setup.tcl
source flow/zfe/eco_lib.tcl
set step $::env(STEP)
set dir [stage_dir eco]
file mkdir $dir/reports
open_stage eco slow
set ::clock_tree_built 1
set plan_file $dir/eco_detour.txt

# A repeater is listed when its two wires take at least this many ps at SS
# and its two nets' pins span at least this much more than the straight way
# from its driver to its load, in um
set detour_wire 100.0
set detour_excess 30.0
# Paths within this many ps of setup are read
set detour_slack 0.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The channels between the partitions, in database units: the central
# channel's rows, and each upright channel's columns (the west and east edge
# channels and the column channels)
proc channels {} {
  set xs {}
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set box [$inst getBBox]
      lappend xs [list [$box xMin] [$box xMax]]
      lappend rows [$box yMin] [$box yMax]
    }
  }
  set rows [lsort -integer -unique $rows]
  if {[llength $rows] != 4} {
    utl::error FLW 91 "eco: the partitions do not form two rows"
  }
  set die [[ord::get_db_block] getDieArea]
  set edges [list [$die xMin]]
  foreach pair [lsort -integer -index 0 -unique $xs] {
    lappend edges {*}$pair
  }
  lappend edges [$die xMax]
  set columns {}
  foreach {left right} $edges {
    lappend columns [list $left $right]
  }
  return [list [list [lindex $rows 1] [lindex $rows 2]] $columns]
}
lassign [channels] central columns

proc in_central {y} {
  return [expr {$y >= [lindex $::central 0] && $y <= [lindex $::central 1]}]
}
proc column_of {x} {
  foreach column $::columns {
    if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
      return $column
    }
  }
  return ""
}

# The straight way through the channels from one point to another, as a
# list of corners, or "" where neither lies in the central channel or the
# other neither there nor in an upright channel
proc channel_way {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  if {[in_central $y1] && [in_central $y2]} {
    return [list $from $to]
  }
  if {[in_central $y1] && [column_of $x2] ne ""} {
    return [list $from [list $x2 $y1] $to]
  }
  if {[in_central $y2] && [column_of $x1] ne ""} {
    return [list $from [list $x1 $y2] $to]
  }
  return ""
}

proc way_length {way} {
  set length 0
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# The point that lies a share of the way along it
proc way_point {way share} {
  set goal [expr {$share * [way_length $way]}]
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    set piece [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$piece >= $goal && $piece > 0} {
      set t [expr {double($goal) / $piece}]
      return [list [expr {round([lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set goal [expr {$goal - $piece}]
  }
  return [lindex $way end]
}

# A repeater's driver and load pins, where each of its two nets joins only
# it and one other pin; otherwise "". With open_end, its output net may have
# several loads, and the load returned is "".
proc repeater_ends {inst {open_end 0}} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return ""
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL"} {
    return ""
  }
  set ends {}
  foreach iterm [list $input $output] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]
        || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
    set blocks 0
    foreach other $others {
      if {[[[$other getInst] getMaster] isBlock]} {
        incr blocks
      }
    }
    if {$blocks > 0 || [llength $others] == 0} {
      return ""
    }
    if {[llength $others] == 1} {
      lappend ends [lindex $others 0]
    } elseif {$iterm eq $output && $open_end} {
      lappend ends ""
    } else {
      return ""
    }
  }
  return $ends
}

# A run of repeaters, as {instance index} pairs along a path's pins and
# arrivals: its names, wire delay, excess over the straight way and load pin
# if it is detoured enough to be listed, otherwise ""
proc judge_run {run pins arrivals} {
  set names [lmap item $run {[lindex $item 0] getName}]
  set driver [lindex [repeater_ends [lindex $run 0 0] 1] 0]
  set i [lindex $run end 1]
  set load_name [lindex $pins $i+1]
  set load [find_iterm $load_name]
  if {$driver eq "" || $load eq ""} {
    return ""
  }
  # Wire delay of the run's nets: each repeater's input and the last load
  set wire 0.0
  foreach item $run {
    set k [lindex $item 1]
    set wire [expr {$wire + [lindex $arrivals $k-1] - [lindex $arrivals $k-2]}]
  }
  set wire [expr {$wire + [lindex $arrivals $i+1] - [lindex $arrivals $i]}]
  set way [channel_way [centre $driver] [centre $load]]
  if {$way eq ""} {
    return ""
  }
  # The run's length through its repeaters against the straight way
  set spans 0
  set here [centre $driver]
  foreach item $run {
    set there [centre [[lindex $item 0] findITerm A]]
    set spans [expr {$spans + abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
    set here $there
  }
  set there [centre $load]
  set spans [expr {$spans + abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
  set excess [expr {double($spans - [way_length $way]) / $::dbu}]
  if {$wire < $::detour_wire || $excess < $::detour_excess} {
    return ""
  }
  return [list $names $wire $excess $load_name]
}

if {$step eq "list"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/eco_detour.spef
  # The extraction does not annotate the timer; the written parasitics do
  read_spef $dir/eco_detour.spef
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $detour_slack]
  # A second listing in the constraints of another mode adds to the plan of
  # the first
  set listed [dict create]
  if {[info exists ::env(PLAN_APPEND)] && $::env(PLAN_APPEND) eq "1" && [file exists $plan_file]} {
    set handle [open $plan_file]
    foreach line [split [string trim [read $handle]] \n] {
      if {$line ne ""} {
        dict set listed [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $handle
  }
  set taken [dict create]
  dict for {names item} $listed {
    foreach name $names {
      dict set taken $name 1
    }
  }
  foreach path $paths {
    set slack [get_property $path slack]
    set points [get_property $path points]
    set pins [lmap point $points {get_full_name [get_property $point pin]}]
    set arrivals [lmap point $points {get_property $point arrival}]
    # A repeater's pins stand in the path as driver, A, Y and load. Repeaters
    # that follow each other, each the only load of the one before, form a
    # run, whose way counts from the first one's driver to the last one's load.
    set runs {}
    set run {}
    for {set i 2} {$i < [llength $pins] - 1} {incr i} {
      set inst ""
      if {[regexp {^([^/]+)/Y$} [lindex $pins $i] -> inst_name] && [lindex $pins $i-1] eq "$inst_name/A"} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [repeater_ends $inst 1] eq ""} {
          set inst ""
        }
        if {$inst eq "NULL"} {
          set inst ""
        }
      }
      if {$inst eq ""} {
        continue
      }
      if {[llength $run] > 0 && [lindex $run end 1] == $i - 2 && [repeater_ends [lindex $run end 0]] ne ""} {
        lappend run [list $inst $i]
      } else {
        if {[llength $run] > 0} {
          lappend runs $run
        }
        set run [list [list $inst $i]]
      }
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }
    # A run that is not listed whole may still hold single repeaters that
    # are: on run t13 the runs that took in the repeater ahead of a single
    # detoured one had a driver outside the channels' ways
    foreach run $runs {
      set candidates [list $run]
      if {[llength $run] > 1} {
        foreach item $run {
          lappend candidates [list $item]
        }
      }
      foreach candidate $candidates {
        set judged [judge_run $candidate $pins $arrivals]
        if {$judged eq ""} {
          continue
        }
        lassign $judged names wire excess load_name
        set clash 0
        foreach name $names {
          if {[dict exists $taken $name]} {
            set clash 1
          }
        }
        if {$clash} {
          continue
        }
        dict set listed $names [list $slack $wire $excess $load_name]
        foreach name $names {
          dict set taken $name 1
        }
        puts [format "eco: %s on a path at %.1f ps, %.1f ps of wire, %.1f um beyond the straight way" \
          [join $names " and "] $slack $wire $excess]
      }
    }
  }
  set handle [open $plan_file w]
  dict for {names item} $listed {
    puts $handle [list $names {*}$item]
  }
  close $handle
  puts "eco: [llength $paths] endpoints within $detour_slack ps of setup at SS, [dict size $listed] runs of detoured repeaters in the plan"
  exit
}

# STEP=apply, in a session without extraction
read_spef $dir/eco_detour.spef
read_flow_constraints
set_propagated_clock [all_clocks]
set handle [open $plan_file]
set plan [split [string trim [read $handle]] \n]
close $handle
puts "eco: [llength $plan] runs of detoured repeaters listed"
if {[llength $plan] == 0} {
  exit
}
report_worst_slack -max
report_worst_slack -min

# Spread each run's repeaters evenly along the way from its first one's
# driver to its last one's load, and legalise the moved cells with every
# other cell fixed
set moved {}
set runs {}
foreach item $plan {
  set run {}
  foreach name [lindex $item 0] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 92 "eco: listed repeater $name not found"
    }
    lappend run $inst
  }
  set driver [lindex [repeater_ends [lindex $run 0] 1] 0]
  set load [find_iterm [lindex $item 4]]
  if {$load eq ""} {
    utl::error FLW 93 "eco: load [lindex $item 4] of a listed run not found"
  }
  set way [channel_way [centre $driver] [centre $load]]
  set count [llength $run]
  for {set k 0} {$k < $count} {incr k} {
    set inst [lindex $run $k]
    lassign [way_point $way [expr {double($k + 1) / ($count + 1)}]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  lappend runs $run
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Guides of a net along the straight way between its two pins: every layer
# from M2 to M7 over each leg, widened to whole gcells across the channel,
# and a stack from M1 at each pin
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
proc gcell_span {x1 y1 x2 y2} {
  set grid_x [$::grid getGridX]
  set grid_y [$::grid getGridY]
  set die [[ord::get_db_block] getDieArea]
  set lo_x [lindex $grid_x [$::grid getXIdx [expr {min($x1, $x2)}]]]
  set lo_y [lindex $grid_y [$::grid getYIdx [expr {min($y1, $y2)}]]]
  set hi_xi [expr {[$::grid getXIdx [expr {max($x1, $x2)}]] + 1}]
  set hi_yi [expr {[$::grid getYIdx [expr {max($y1, $y2)}]] + 1}]
  set hi_x [expr {$hi_xi < [llength $grid_x] ? [lindex $grid_x $hi_xi] : [$die xMax]}]
  set hi_y [expr {$hi_yi < [llength $grid_y] ? [lindex $grid_y $hi_yi] : [$die yMax]}]
  return [list $lo_x $lo_y $hi_x $hi_y]
}
proc guide_leg {net box} {
  set layers {M2 M3 M4 M5 M6 M7}
  foreach layer $layers next [concat [lrange $layers 1 end] M7] {
    odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $next] [odb::new_Rect {*}$box] 0
  }
}
proc guide_way {net from to} {
  set way [channel_way $from $to]
  if {$way eq ""} {
    set way [list $from [list [lindex $to 0] [lindex $from 1]] $to]
  }
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    lassign $a x1 y1
    lassign $b x2 y2
    # A leg along the central channel spans its rows, a leg along an upright
    # channel its columns
    if {[in_central $y1] && [in_central $y2]} {
      lassign $::central y1 y2
    } elseif {$x1 == $x2 && [column_of $x1] ne ""} {
      lassign [column_of $x1] x1 x2
    }
    guide_leg $net [gcell_span $x1 $y1 $x2 $y2]
  }
}

set touched {}
# Each moved repeater's two nets get guides from their driver to every load
foreach inst $moved {
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    if {[lsearch -exact $touched [$net getName]] >= 0} {
      continue
    }
    $net clearGuides
    set from ""
    foreach iterm [$net getITerms] {
      set box [gcell_span {*}[centre $iterm] {*}[centre $iterm]]
      set guide [odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] [odb::new_Rect {*}$box] 0]
      $guide setIsConnectedToTerm 1
      if {[$iterm isOutputSignal]} {
        set from $iterm
      }
    }
    foreach iterm [$net getITerms] {
      if {$iterm ne $from} {
        guide_way $net [centre $from] [centre $iterm]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched [$net getName]
  }
  lassign [$inst getLocation] x y
  puts [format "eco: %s at %.1f %.1f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "eco: [llength $touched] nets to route again along their straight ways"

# Keep the database for a second route in a fresh session (eco_retry.tcl with
# RETRY=detour), in case the router stops
file delete $dir/retry_detour.odb $dir/retry_detour_nets.txt
if {[catch {route_detailed $dir/reports/eco_detour_drc.rpt} message]} {
  set names [lsort -unique [concat $touched [pins_without_access $message]]]
  write_db $dir/retry_detour.odb
  set handle [open $dir/retry_detour_nets.txt w]
  puts $handle [join $names \n]
  close $handle
  puts "eco: the route stopped, the moved database kept for a second route of [llength $names] nets: [lindex [split $message \n] 0]"
  exit
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
save_stage eco

# Flow checks that stop the run

# Fail on an endpoint without a required time, except tied ones. Unread
# outputs of a hardened block count as endpoints in OpenSTA and are skipped.
proc check_constrained_endpoints {} {
  set open {}
  foreach pin [sta::endpoints] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 1e20} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [tied_net [get_full_name $net]]} {
      continue
    }
    lappend open [get_full_name $pin]
  }
  foreach name [lrange $open 0 19] {
    puts "check: unconstrained endpoint $name"
  }
  if {[llength $open] > 0} {
    utl::error FLW 10 "[llength $open] unconstrained endpoints"
  }
  puts "check: every endpoint is constrained"
}

# A net driven by a tie cell carries a constant
proc tied_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Fail on a macro off the grids, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin [$row getOrigin]
  set failures 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set x [$box xMin]
    set y [$box yMin]
    if {![$inst isFixed]} {
      puts "check: macro $name is not fixed"
      incr failures
    }
    if {$x % $grid || $y % $grid} {
      puts "check: macro $name off the manufacturing grid"
      incr failures
    }
    if {($x - [lindex $origin 0]) % [$site getWidth] || ($y - [lindex $origin 1]) % [$site getHeight]} {
      puts "check: macro $name off the placement sites"
      incr failures
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name outside the core"
      incr failures
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "check: macros $name and [$other getName] overlap"
        incr failures
      }
    }
  }
  if {$failures > 0} {
    utl::error FLW 11 "$failures macro placement faults"
  }
  puts "check: [llength $macros] macros fixed, on grid, inside the core, apart"
}

# Fail on a supply pin left off its net or a grid that does not reach it
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 12 "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check: every supply pin is on its net and the grid reaches it"
}

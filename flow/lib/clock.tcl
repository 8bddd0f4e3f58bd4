# Clock tree helpers

# Disconnect the clock pins of matching cells and return {instance net} pairs
proc take_clock_gates_off {pattern} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lappend gates [list $inst [$iterm getNet]]
    $iterm disconnect
  }
  puts "clock: [llength $gates] gates taken off the clock for the tree"
  return $gates
}

# Give each gate a stronger master
proc size_clock_gates {gates master_name} {
  set master [[ord::get_db] findMaster $master_name]
  foreach gate $gates {
    [lindex $gate 0] swapMaster $master
  }
  puts "clock: [llength $gates] gates sized to $master_name"
}

# Connect each gate's clock pin to the net of the nearest leaf buffer, at its
# output, or at its input to make up for the gate's own delay
proc hang_on_nearest_leaf {gates leaf_pattern {leaf_pin Y}} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $leaf_pattern [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 20 "no leaf buffer matches $leaf_pattern"
  }
  foreach gate $gates {
    lassign $gate inst old_net
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set net [[$best findITerm $leaf_pin] getNet]
    [$inst findITerm CLK] connect $net
    puts "clock: [$inst getName] on [$net getName], [format %.1f [expr {double($best_distance) / [[ord::get_db] getDbuPerMicron]}]] um away"
  }
}

# Procedures that the top's ECO steps share

# Nets of the pins that the router found no access point for
proc pins_without_access {text} {
  set names {}
  foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      puts "eco: no instance $name"
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return $names
}

# Signal nets named by the markers of a detailed route's report
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
          set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $names [$net getName]] < 0} {
          lappend names [$net getName]
        }
      }
    }
  }
  close $handle
  return $names
}

# The routed wire of a net as a graph: each straight piece of its wires is
# an edge between its two ends, split where another piece ends on it, with
# its length in database units and its layer. A via joins two pieces at the
# same point. Returns a dict from "x y" to a list of {node length layer}.
proc route_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    # A new path, junction or short starts a new run of points on a layer
    if {$op in {0 1 2 3}} {
      set last ""
      set layer [[$decoder getLayer] getName]
      continue
    }
    if {$op == 4 || $op == 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        lappend pieces [list {*}$last {*}$point $layer]
      }
      set last $point
    }
  }
  # Ends of pieces, to split pieces that another piece ends on
  set ends [dict create]
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    dict set ends "$x1 $y1" 1
    dict set ends "$x2 $y2" 1
  }
  set graph [dict create]
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2 layer
    set points [list [list $x1 $y1] [list $x2 $y2]]
    dict for {point -} $ends {
      lassign $point x y
      if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
          ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend points [list $x $y]
      }
    }
    set points [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] $points]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend graph [join $a] [list [join $b] $length $layer]
      dict lappend graph [join $b] [list [join $a] $length $layer]
    }
  }
  return $graph
}

# The graph's node nearest a pin's centre
proc route_node {graph iterm} {
  set box [$iterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {node -} $graph {
    lassign $node x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Shortest distances and parents from one node over the graph
proc route_tree {graph from} {
  set distance [dict create $from 0]
  set parent [dict create $from ""]
  set open [list $from]
  while {[llength $open] > 0} {
    # The open node nearest the root
    set best 0
    for {set i 1} {$i < [llength $open]} {incr i} {
      if {[dict get $distance [lindex $open $i]] < [dict get $distance [lindex $open $best]]} {
        set best $i
      }
    }
    set node [lindex $open $best]
    set open [lreplace $open $best $best]
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $node
      }
    }
  }
  return [list $distance $parent]
}

# The database's pin of a timer's pin name; the database keeps the brackets
# of instance names escaped
proc find_iterm {name} {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# The centre of a pin's box
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

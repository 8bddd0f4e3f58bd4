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

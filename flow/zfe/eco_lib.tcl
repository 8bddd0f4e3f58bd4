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

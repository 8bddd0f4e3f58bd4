# One scan input cut
# The chain map and the scan shift simulation must fail on this database: the
# scan input of the middle flop of the last chain is left unconnected, so the
# chain reaches no scan_in port and carries an unknown bit from that flop on.
set block [ord::get_db_block]
set last_port [lindex [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}
}]] end]

# walk the chain back to its scan input
set net [[$block findBTerm $last_port] getNet]
set flops {}
while {$net ne "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
  } elseif {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  } else {
    break
  }
}

# cut the middle one
set middle [expr {[llength $flops] / 2}]
set victim [lindex $flops $middle]
[$victim findITerm SI] disconnect
puts "case: scan input of [$victim getName], flop $middle of [llength $flops] before $last_port, cut"

# Scan chain map
set database $::env(CHAIN_DATABASE)
set map_file $::env(CHAIN_MAP)
if {![file exists $database]} {
  puts "chain_map: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
puts "chain_map: tracing the chains of $design in $database"

# Apply a test case, a Tcl file that damages the database so that the trace must fail
if {[info exists ::env(CHAIN_CASE)] && $::env(CHAIN_CASE) ne ""} {
  puts "chain_map: applying $::env(CHAIN_CASE)"
  source $::env(CHAIN_CASE)
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "chain_map: FAIL [string map {\\ {}} $message]"
}

# Read the chain maps of hardened blocks, keyed by master and scan_out pin
set block_chains {}
if {[info exists ::env(CHAIN_BLOCK_MAPS)]} {
  foreach entry $::env(CHAIN_BLOCK_MAPS) {
    lassign [split $entry =] master path
    if {![file exists $path]} {
      puts "chain_map: FAIL, no chain map $path for $master"
      exit 1
    }
    set handle [open $path]
    set header {}
    foreach line [split [read $handle] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set fields [split $line \t]
      if {$header eq ""} {
        set header $fields
        continue
      }
      set row {}
      foreach key $header value $fields {
        dict set row $key $value
      }
      dict set block_chains $master [dict get $row scan_out] $row
    }
    close $handle
    if {![dict exists $block_chains $master]} {
      puts "chain_map: FAIL, no chains in $path"
      exit 1
    }
    puts "chain_map: [dict size [dict get $block_chains $master]] chains of $master from $path"
  }
}

# Sort the cells by what they do on a chain
proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"} {
    return scan_flop
  }
  if {[regexp {^ICG} $name]} {
    return clock_gate
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return flop
  }
  if {[regexp {^(BUF|HB|CKBUF)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return logic
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find what drives a net: {port BTERM}, {pin ITERM} or {none}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return none
}

# Find the test clock gate or the port behind a clock net, through buffers,
# inverters and other clock gates
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set driver [driver_of $net]
  switch [lindex $driver 0] {
    port {
      set root [[lindex $driver 1] getName]
    }
    pin {
      set inst [[lindex $driver 1] getInst]
      set kind [master_kind [$inst getMaster]]
      if {$kind in {buffer inverter}} {
        set root [clock_root [input_net $inst]]
      } elseif {$kind eq "clock_gate" && [group_name [$inst getName]] eq [$inst getName]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } else {
        set root [$inst getName]
      }
    }
    default {
      set root none
    }
  }
  dict set clock_roots $name $root
  return $root
}

# Name the phase group of a clock root: the letter of a test clock gate, else the root itself
proc group_name {root} {
  if {[regexp {u_gate_([a-z])\.} $root -> letter]} {
    return [string toupper $letter]
  }
  return $root
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# Trace every chain backwards from its scan_out port
set scan_out_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set scan_in_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_out_ports] == 0} {
  puts "chain_map: FAIL, $design has no scan_out port"
  exit 1
}
set on_chain {}
set used_in_ports {}
set used_block_pins {}
set chains {}
set chain_blocks {}
set group_flops {}
foreach out_port $scan_out_ports {
  set index [bit_index $out_port]
  set net [[$block findBTerm $out_port] getNet]
  set members {}
  set length 0
  set inversions 0
  set groups {}
  set in_port ""
  set reached "port $out_port"
  while {1} {
    set driver [driver_of $net]
    if {$net eq "NULL"} {
      fail "chain $index ($out_port) broken, $reached is unconnected"
      break
    }
    set net_name [$net getName]
    if {[lindex $driver 0] eq "none"} {
      fail "chain $index ($out_port) broken at net $net_name, which has no driver"
      break
    }
    if {[lindex $driver 0] eq "port"} {
      set in_port [[lindex $driver 1] getName]
      break
    }
    set iterm [lindex $driver 1]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set kind [master_kind $master]
    if {$kind eq "scan_flop" && $pin eq "QN"} {
      set name [$inst getName]
      if {[dict exists $on_chain $name]} {
        fail "chain $index ($out_port) meets flop $name a second time"
        break
      }
      dict set on_chain $name $index
      set members [linsert $members 0 $name]
      incr length
      incr inversions
      set group [group_name [clock_root [[$inst findITerm CLK] getNet]]]
      dict set groups $group 1
      dict incr group_flops $group
      set net [[$inst findITerm SI] getNet]
      set reached "the SI pin of $name"
    } elseif {$kind eq "buffer"} {
      set net [input_net $inst]
      set reached "the input of [$inst getName]"
    } elseif {$kind eq "inverter"} {
      incr inversions
      set net [input_net $inst]
      set reached "the input of [$inst getName]"
    } elseif {$kind eq "block" && [dict exists $block_chains [$master getName] $pin]} {
      set row [dict get $block_chains [$master getName] $pin]
      set prefix [$inst getName]/
      dict set used_block_pins [$inst getName]/$pin 1
      dict set chain_blocks $index [$inst getName]
      set members [linsert $members 0 $prefix[dict get $row first_flop] $prefix[dict get $row last_flop]]
      incr length [dict get $row length]
      incr inversions [dict get $row inversions]
      set clock_pin [$inst findITerm [dict get $row group]]
      if {$clock_pin eq "NULL"} {
        fail "chain $index ($out_port): [$inst getName] has no pin [dict get $row group]"
        break
      }
      set group [group_name [clock_root [$clock_pin getNet]]]
      dict set groups $group 1
      dict incr group_flops $group [dict get $row length]
      set net [[$inst findITerm [dict get $row scan_in]] getNet]
      set reached "pin [dict get $row scan_in] of [$inst getName]"
    } elseif {$kind eq "block"} {
      fail "chain $index ($out_port) reaches [$inst getName] ([$master getName] $pin), which has no chain map"
      break
    } else {
      fail "chain $index ($out_port) broken at net $net_name, driven by [$inst getName] ([$master getName] $pin)"
      break
    }
  }
  if {$in_port eq ""} {
    continue
  }

  # Check the ends and the phase group
  if {![string match scan_in* $in_port] || [bit_index $in_port] != $index} {
    fail "chain $index ($out_port) starts at port $in_port, expected scan_in\[$index\]"
    continue
  }
  dict set used_in_ports $in_port 1
  if {$length == 0} {
    fail "chain $index ($out_port) holds no flop"
    continue
  }
  if {[dict size $groups] != 1} {
    fail "chain $index ($out_port) mixes phase groups [dict keys $groups]"
    continue
  }
  lappend chains [list $index $in_port $out_port [dict keys $groups] $length $inversions \
    [lindex $members 0] [lindex $members end]]
}

# Check that every scan input starts a chain
foreach port $scan_in_ports {
  if {![dict exists $used_in_ports $port]} {
    fail "port $port starts no complete chain"
  }
}

# Check that every block chain hangs on a top chain
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $block_chains $master_name]} {
    continue
  }
  foreach pin [dict keys [dict get $block_chains $master_name]] {
    if {![dict exists $used_block_pins [$inst getName]/$pin]} {
      fail "[$inst getName] chain $pin is on no chain of $design"
    }
  }
}

# Check that every flop is on a chain, except those on a clock that clocks no scan flop
set missed {}
set free 0
foreach inst [$block getInsts] {
  set kind [master_kind [$inst getMaster]]
  if {$kind eq "scan_flop" && ![dict exists $on_chain [$inst getName]]} {
    lappend missed [$inst getName]
  } elseif {$kind eq "flop"} {
    set group [group_name [clock_root [[$inst findITerm CLK] getNet]]]
    if {[dict exists $group_flops $group]} {
      lappend missed [$inst getName]
    } else {
      incr free
    }
  }
}
if {[llength $missed] > 0} {
  fail "[llength $missed] flops on no chain, the first [join [lrange $missed 0 4] {, }]"
}

# Check the port order: block p on the ports after those of blocks 0 to p-1,
# then the own chains in equal shares by phase group, in the order A, B, C
if {[dict size $block_chains] > 0} {
  set per_block [dict size [lindex [dict values $block_chains] 0]]
  set own {}
  foreach chain [lsort -integer -index 0 $chains] {
    set index [lindex $chain 0]
    if {[dict exists $chain_blocks $index]} {
      set expected [expr {$index / $per_block}]
      if {![regexp {(\d+)\D*$} [dict get $chain_blocks $index] -> number] || $number != $expected} {
        fail "chain $index runs through [dict get $chain_blocks $index], expected the block numbered $expected"
      }
    } else {
      lappend own $chain
    }
  }
  set own_groups [lsort -unique [lmap chain $own {lindex $chain 3}]]
  if {[llength $own] % max(1, [llength $own_groups]) != 0} {
    fail "[llength $own] own chains do not split equally into groups $own_groups"
  } else {
    set share [expr {[llength $own] / max(1, [llength $own_groups])}]
    set position 0
    foreach chain $own {
      set expected [lindex $own_groups [expr {$position / $share}]]
      if {[lindex $chain 3] ne $expected} {
        fail "chain [lindex $chain 0] is in group [lindex $chain 3], expected $expected"
      }
      incr position
    }
  }
}

# Report the chains by phase group
set lengths [lmap chain $chains {lindex $chain 4}]
if {[llength $lengths] > 0} {
  puts "chain_map: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
dict for {group count} $group_flops {
  set group_chains [llength [lmap chain $chains {expr {[lindex $chain 3] eq $group ? 1 : [continue]}}]]
  puts "chain_map: group $group holds $count flops on $group_chains chains"
}
puts "chain_map: $free flops on clocks without scan flops, not scanned"

if {$failures > 0} {
  puts "chain_map: FAIL, $failures faults, no map written"
  exit 1
}

# Write the map
file mkdir [file dirname $map_file]
set handle [open $map_file w]
puts $handle "# $design scan chains, generated by scripts/chain_map.tcl from $database"
puts $handle [join {chain scan_in scan_out group length inversions first_flop last_flop} \t]
foreach chain [lsort -integer -index 0 $chains] {
  puts $handle [join [string map {\\ {}} $chain] \t]
}

# Add the flops on each shift edge, which readers of the map skip as comments
set scanned [tcl::mathop::+ {*}[dict values $group_flops]]
foreach group [lsort [dict keys $group_flops]] {
  set count [dict get $group_flops $group]
  set group_chains [llength [lmap chain $chains {expr {[lindex $chain 3] eq $group ? 1 : [continue]}}]]
  puts $handle [format "# shift edge %s: %d flops on %d chains, %.1f%% of %d scanned flops" \
    $group $count $group_chains [expr {100.0 * $count / $scanned}] $scanned]
}
puts $handle "# chains across phase groups: none (a chain that mixes groups fails the trace)"
close $handle
puts "chain_map: PASS, [llength $chains] chains written to $map_file"

# Top clock tree
source flow/zfe/setup.tcl

# The gates and partition pins of one phase net form clusters at most this
# wide, in um. The tree builder's own setting let one leaf net of the phase
# tree run 750 um.
set macro_cluster_diameter 40
# Disconnect the registers that a clock net drives directly, other than gates
proc take_free_registers_off {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend registers [list $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach register $registers {
    [[lindex $register 0] findITerm [lindex $register 1]] disconnect
  }
  puts "clock: [llength $registers] registers taken off [$net getName]"
  return $registers
}

# Connect {instance pin} pairs to a net
proc hang_on_net {registers net} {
  foreach register $registers {
    [[lindex $register 0] findITerm [lindex $register 1]] connect $net
  }
  puts "clock: [llength $registers] registers on [$net getName]"
}

# Drive a list of {instance pin} pairs from a new buffer at a location, and
# return the buffer's output net
proc drive_from_buffer {name master_name x y net pins} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach pin $pins {
    set iterm [[lindex $pin 0] findITerm [lindex $pin 1]]
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

# Connect a gate's clock pin to the input net of the buffer that drives it,
# one level nearer the root, to make up for the gate's own delay
proc advance_gate {inst} {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 71 "clock gate [$inst getName] has no clock net"
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect [[[$driver getInst] findITerm A] getNet]
      return 1
    }
  }
  return 0
}

# Registers that a net reaches through buffers and logic, forward to their
# inputs or backward to their outputs, at most depth cells away
proc registers_behind {net direction depth} {
  set found {}
  if {$net eq "NULL" || [$net isSpecial]} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend found {*}[registers_behind [$next getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

open_stage_corners place
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate the tree's wires on M5, where it is routed. The platform's
# default is nearly three times the resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Size up the test clock controller's gates, which drive whole phase groups
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set root_gates [lmap inst [$block getInsts] {
  expr {[string match $clock_root_gates [$inst getName]] ? [list $inst NULL] : [continue]}
}]
size_clock_gates $root_gates $clock_gate_master

# Take the registers on the free clock off it. The tree builder would delay
# them to the deepest gated register.
set clk_net [[$block findBTerm clk] getNet]
set free [take_free_registers_off $clk_net]

# Build the trunk by hand: from the clock port on the south edge along the
# south channel, which holds no cells, to a buffer at the foot of the nearest
# column channel, up that channel to the central channel and back to the
# middle, where the last buffer drives the three phase gates placed beside
# it. Global route takes no wire over a partition, so the trunk keeps to the
# channels.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
}]
set rows [lsort -unique -integer [lmap inst $partitions {[$inst getBBox] yMin}]]
set channel_y [expr {([lindex $rows 1] + [lindex $rows 0] + [[[ord::get_db] findMaster $partition_master] getHeight]) / 2}]
set column_x ""
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMin] <= $port_x && $port_x <= [$box xMax] && [$box yMin] == [lindex $rows 0]} {
    set column_x [expr {[$box xMax] + round($column_channel * $dbu / 2)}]
  }
}
if {$column_x eq ""} {
  utl::error FLW 74 "no partition above the clock port"
}
set gate_pins [lmap gate $root_gates {list [lindex $gate 0] CLK}]
set foot_y [expr {[lindex $rows 0] + round($partition_halo * $dbu)}]
set trunk_points [list [list $column_x $foot_y] [list $column_x $channel_y] [list $port_x $channel_y]]
set trunk_nets {}
set net $clk_net
set index 0
foreach point $trunk_points {
  set net [drive_from_buffer clock_trunk_$index $clock_root_buffer {*}$point $net $gate_pins]
  lappend trunk_nets [list $net {*}$point]
  incr index
}
set offset [expr {-2 * $dbu}]
foreach gate $root_gates {
  [lindex $gate 0] setLocation [expr {$port_x + $offset}] $channel_y
  [lindex $gate 0] setPlacementStatus PLACED
  incr offset [expr {2 * $dbu}]
}
puts "clock: trunk of [llength $trunk_points] buffers from the port at [format %.1f [expr {double($port_x) / $dbu}]] um by the column channel at [format %.1f [expr {double($column_x) / $dbu}]] um to the central channel at [format %.1f [expr {double($channel_y) / $dbu}]] um"

# Build a tree under every clock gate, and none above them
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
# The tree gets no wider spacing rule: on its 1,066 nets that took the last
# tracks of the channels, and global route overflowed by 830 where it
# routed clean without the rule.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -clk_nets [join [lmap net $gated_nets {$net getName}] " "] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -macro_clustering_max_diameter $macro_cluster_diameter
set_propagated_clock [all_clocks]

# The tree builder clones a gate whose registers lie far apart, but with a
# list of nets it leaves the clone's clock pin unconnected: connect it where
# the original gate's is.
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {[string match ICG* [[$inst getMaster] getName]] && [$iterm getNet] eq "NULL"} {
    if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
      utl::error FLW 72 "clock gate [$inst getName] has no clock net"
    }
    set original [$block findInst $original_name]
    $iterm connect [[$original findITerm CLK] getNet]
    puts "clock: cloned gate [$inst getName] clocked beside $original_name"

    # Size the clone up, since it gets no tree below it. In run t6 one ICGx1
    # drove its 20 registers alone, at 97 ps of clock slew.
    if {[regexp {^ICGx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
    }
  }
}

# Remove the buffers that the tree builder adds to balance gated branches.
# Through the nested bank gates they delayed every register by 150 ps and
# more at the slow corner, past the insertion limit.
set delay_buffers [lmap inst [$block getInsts] {
  expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
  puts "clock: [llength $delay_buffers] balancing buffers removed"
}

# Hang each bank gate one buffer nearer its phase gate, so that its own
# delay takes that buffer's place
if {$advance_bank_gates} {
  set advanced 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match $clock_root_gates [$inst getName]]} {
      incr advanced [advance_gate $inst]
    }
  }
  puts "clock: $advanced bank gates advanced by one buffer"
}

# Hang each free register on the nearest buffer of the trunk, through a
# chain of buffers beside it that brings its clock to about the median
# arrival of the gated registers less free_clock_lead. Without the chains the
# free registers ran 250 ps ahead, and the scan enable and resets that they
# drive missed hold at 4,944 endpoints.
set groups {}
foreach register $free {
  lassign [[lindex $register 0] getLocation] x y
  set best ""
  foreach trunk $trunk_nets {
    lassign $trunk net trunk_x trunk_y
    set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$net getName]
      set best_distance $distance
    }
  }
  dict lappend groups $best $register
}

# Split each group into clusters at most free_clock_span wide, each on a chain
# of its own. In run t5 one chain's last buffer drove registers far apart,
# and their clock pins saw 197 ps of slew at the typical corner.
set clusters {}
dict for {net_name registers} $groups {
  set open {}
  foreach register $registers {
    lassign [[lindex $register 0] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $open]} {incr index} {
      lassign [lindex $open $index] anchor_x anchor_y members
      if {abs($x - $anchor_x) + abs($y - $anchor_y) <= $free_clock_span * $dbu} {
        lappend members $register
        lset open $index [list $anchor_x $anchor_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend open [list $x $y [list $register]]
    }
  }
  foreach cluster $open {
    lappend clusters [list $net_name [lindex $cluster 2]]
  }
}
estimate_parasitics -placement
set arrivals [lsort -real [lmap pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival eq "" || abs($arrival) > 1e9 ? [continue] : $arrival}
}]]
set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $free_clock_lead}]
puts "clock: median register arrival [format %.1f [lindex $arrivals [expr {[llength $arrivals] / 2}]]] ps at the slow corner, free registers aimed at [format %.1f $target] ps"
set chain 0
foreach cluster $clusters {
  lassign $cluster net_name registers
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [[lindex $register 0] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $registers]}]
  set y [expr {$sum_y / [llength $registers]}]
  set net [$block findNet $net_name]
  hang_on_net $registers $net
  set probe [get_pins [[lindex $registers 0 0] getName]/[lindex $registers 0 1]]
  for {set stage 0} {$stage < $free_clock_stages} {incr stage} {
    estimate_parasitics -placement
    if {[get_property $probe arrival_max_rise] >= $target} {
      break
    }
    set net [drive_from_buffer free_clock_${chain}_$stage [lindex $clock_buffers 0] $x $y $net $registers]
  }
  puts "clock: [llength $registers] free registers on $net_name through $stage buffers, [format %.1f [get_property $probe arrival_max_rise]] ps"
  incr chain
}

# Delay the clocks of port registers that run ahead of the mean arrival,
# which port budgets count from, through buffers beside them. In run t6 the
# detection FIFO's registers took their clock 155 ps before the mean, and the
# port registers spread 88.7 ps from it.
estimate_parasitics -placement
set arrivals [lmap pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival eq "" || abs($arrival) > 1e9 ? [continue] : $arrival}
}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set port_target [expr {$mean - $port_clock_window}]
set free_names [lmap register $free {[lindex $register 0] getName}]
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(cube_|cue_|det_|scan_in|scan_out|scan_frame)} [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach inst [registers_behind [$bterm getNet] $direction 6] {
    if {[$inst getName] ni $free_names} {
      dict set port_registers [$inst getName] [get_pins [$inst getName]/CLK]
    }
  }
}
set early [dict create]
dict for {name pin} $port_registers {
  if {[get_property $pin arrival_max_rise] < $port_target} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts "clock: mean register arrival [format %.1f $mean] ps, [dict size $port_registers] port registers, [llength [concat {*}[dict values $early]]] of them earlier than [format %.1f $port_target] ps on [dict size $early] nets"
set group 0
dict for {net_name pins} $early {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
  set net [get_nets $net_name]
  for {set stage 0} {$stage < $port_clock_stages} {incr stage} {
    set first [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$first >= $port_target} {
      break
    }
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $net -load_pins $pins -location $location \
      -buffer_name port_clock_${group}_$stage -net_name port_clock_${group}_$stage
    set net [get_nets -of_objects [lindex $pins 0]]
    estimate_parasitics -placement
  }
  puts "clock: [llength $pins] port registers on $net_name through $stage buffers, first at [format %.1f [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]] ps"
  incr group
}

estimate_parasitics -placement
detailed_placement
report_clock_tree cts tree

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts tree

# Repair setup at the slow corner and hold at both, with margin for the
# flat timing of the whole block
# The skew between gated branches leaves thousands of scan shift paths
# short, so hold repair may run out of buffers. The stage then goes on, and
# the misses stay in its reports.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25} message]} {
  puts "clock: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_tree cts

check_constrained_endpoints
save_stage cts

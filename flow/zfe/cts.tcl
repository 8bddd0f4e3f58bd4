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

  # Keep the buffer in the fence of its loads, if they all have the same one
  set groups [lsort -unique [lmap pin $pins {[lindex $pin 0] getGroup}]]
  if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
    [lindex $groups 0] addInst $buffer
  }
  return $out
}

# Connect a gate's clock pin to the input net of the buffer that drives it,
# one level nearer the root, but never above the root of its tree. Above it,
# the gates and their delay buffers loaded the branch that also drives the
# partition pins, and moved those by up to 200 ps on run t11.
proc advance_gate {inst} {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 71 "clock gate [$inst getName] has no clock net"
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]
        && ![regexp {^clock_(trunk|branch|partition|top)_} [[$driver getInst] getName]]} {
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

# Build the trunk by hand: a buffer beside the clock port in the south edge
# channel drives a straight M7 wire over the partition above it to a buffer
# in the central channel, which drives the three phase gates placed beside
# it. The partitions block M1 to M6 only. The buffer and the gates stand at
# the mean x of the six partition clock pins, so that the outer columns'
# pins lie equally far from them.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]}
}]
set rows [lsort -unique -integer [lmap inst $partitions {[$inst getBBox] yMin}]]
set channel_y [expr {([lindex $rows 1] + [lindex $rows 0] + [[[ord::get_db] findMaster $partition_master] getHeight]) / 2}]
set foot_y [expr {(round($core_margin * $dbu) + [lindex $rows 0] - round($partition_halo * $dbu)) / 2}]
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set partition_pins [lmap inst $partitions {$inst findITerm clk}]
set centre_x [expr {[tcl::mathop::+ {*}[lmap iterm $partition_pins {pin_x $iterm}]] / [llength $partition_pins]}]
set gate_pins [lmap gate $root_gates {list [lindex $gate 0] CLK}]
set trunk_points [list [list $port_x $foot_y] [list $centre_x $channel_y]]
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
  [lindex $gate 0] setLocation [expr {$centre_x + $offset}] $channel_y
  [lindex $gate 0] setPlacementStatus PLACED
  incr offset [expr {2 * $dbu}]
}
puts "clock: trunk of [llength $trunk_points] buffers from the port at [format %.1f [expr {double($port_x) / $dbu}]] um to the central channel at [format %.1f [expr {double($centre_x) / $dbu}]] um, [format %.1f [expr {double($channel_y) / $dbu}]] um"

# Give each phase three branches of three buffers along the central channel,
# to the x of each column's pair of partition clock pins, which face each
# other across it. The first buffer of each stands beside the gate, which
# then drives no long wire: on run t11 a phase gate that drove its three
# branches' wires itself gave them 145 ps of slew. Every branch runs the same length of wire, that of the
# outer columns: a branch to a nearer column turns back on itself. At each
# branch's end a buffer roots a tree of the top's registers and bank gates
# nearest that column, and at the phase's own column another buffer drives
# the two partition pins, so that both start one stage after the branch.
set columns {}
foreach inst $partitions {
  set x [pin_x [$inst findITerm clk]]
  if {[lsearch -exact -integer $columns $x] < 0} {
    lappend columns $x
  }
}
set columns [lsort -integer $columns]
set branch_length 0
foreach gate $root_gates {
  set gate_x [lindex [[lindex $gate 0] getLocation] 0]
  foreach x $columns {
    set branch_length [expr {max($branch_length, abs($x - $gate_x))}]
  }
}
set top_roots {}
set partition_drivers {}
foreach gate $root_gates {
  set gate_inst [lindex $gate 0]
  set phase_net [[$gate_inst findITerm GCLK] getNet]
  set phase [$phase_net getName]
  lassign [$gate_inst getLocation] gate_x gate_y
  set pins {}
  set loads {}
  foreach iterm [$phase_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins [list $inst [[$iterm getMTerm] getName]]
      continue
    }
    set x [lindex [$inst getLocation] 0]
    set nearest 0
    for {set column 1} {$column < [llength $columns]} {incr column} {
      if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
        set nearest $column
      }
    }
    dict lappend loads $nearest [list $inst [[$iterm getMTerm] getName]]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 76 "phase net $phase reaches no partition"
  }
  set pins_x [pin_x [[lindex $pins 0 0] findITerm clk]]
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set column_x [lindex $columns $column]
    set distance [expr {abs($column_x - $gate_x)}]
    set direction [expr {$column_x >= $gate_x ? 1 : -1}]
    if {2 * $distance >= $branch_length} {
      set turn_x [expr {$gate_x + $direction * $distance / 2}]
    } else {
      set turn_x [expr {$gate_x - $direction * ($branch_length - $distance) / 2}]
    }
    set column_loads [expr {[dict exists $loads $column] ? [dict get $loads $column] : {}}]
    if {$column_x == $pins_x} {
      set column_loads [concat $column_loads $pins]
    }
    if {[llength $column_loads] == 0} {
      continue
    }
    set name ${phase}_$column
    set net [drive_from_buffer clock_branch_${name}_0 $clock_root_buffer $gate_x $channel_y $phase_net $column_loads]
    set net [drive_from_buffer clock_branch_${name}_1 $clock_root_buffer $turn_x $channel_y $net $column_loads]
    set net [drive_from_buffer clock_branch_${name}_2 $clock_root_buffer $column_x $channel_y $net $column_loads]
    if {$column_x == $pins_x} {
      drive_from_buffer clock_partition_$phase $clock_root_buffer $column_x $channel_y $net $pins
      dict set partition_drivers $phase [list [$block findInst clock_partition_$phase] $column_x [lindex $pins 0]]
    }
    if {[dict exists $loads $column]} {
      set root_net [drive_from_buffer clock_top_$name $clock_root_buffer $column_x $channel_y $net [dict get $loads $column]]
      dict set top_roots $name [list [$block findInst clock_top_$name] $root_net]
      puts "clock: [llength [dict get $loads $column]] top loads of $phase near [format %.1f [expr {double($column_x) / $dbu}]] um on [$root_net getName], branch turning at [format %.1f [expr {double($turn_x) / $dbu}]] um"
    }
  }
}

# Legalise the hand-built cells and hold them in place from here on, since
# the tree builder moves the driver of a net that it builds toward its loads
detailed_placement
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|branch|partition|top)_} [$inst getName]] || [string match $clock_root_gates [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "clock: [llength $held] cells of the trunk, the branches, the gates and the roots held in place"

# Arrival at the slow corner of each phase's partition pins
proc partition_pin_arrivals {partition_drivers} {
  set arrivals {}
  dict for {phase driver} $partition_drivers {
    lassign [lindex $driver 2] inst pin
    dict set arrivals $phase [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  }
  return $arrivals
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {phase arrival} [partition_pin_arrivals $partition_drivers] {
  puts "clock: partition pins of $phase at [format %.1f $arrival] ps at the slow corner"
}

# Build a tree under every clock gate, and none above them
set gated_nets [lmap {name root} $top_roots {lindex $root 1}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match $clock_root_gates [$inst getName]]} {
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
# list of nets it leaves the clone's clock pin unconnected: connect it to the
# root of its phase nearest to it. On the original gate's net, one clone on
# run t11 hung 220 um from its root and read 1,200 ps after global route.
proc phase_of_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_top_(.+)_\d+$} [$driver getName] -> phase]} {
      return $phase
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {[string match ICG* [[$inst getMaster] getName]] && [$iterm getNet] eq "NULL"} {
    if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
      utl::error FLW 72 "clock gate [$inst getName] has no clock net"
    }
    set original [$block findInst $original_name]
    set phase [phase_of_root [[$original findITerm CLK] getNet]]
    set x [lindex [$inst getLocation] 0]
    set nearest ""
    dict for {name root} $top_roots {
      if {[string match ${phase}_* $name]} {
        set distance [expr {abs([lindex [[lindex $root 0] getLocation] 0] - $x)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $name
          set nearest_distance $distance
        }
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 78 "no tree root of the phase of $original_name"
    }
    $iterm connect [lindex [dict get $top_roots $nearest] 1]
    puts "clock: cloned gate [$inst getName] on the root of $nearest"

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

# Give the registers that a tree buffer drives from far away a copy of that
# buffer beside them, driven from the same net, so that they keep its level
# of the tree, before the balancing counts their arrival. The tree builder
# puts the lowest buffers of a tree at the points of its H-tree, and where
# such a point lies in the central channel it drives registers of the
# column channels to the south directly: on run s9,
# clkbuf_3_7__f_clock_top_clk_c_1_net_regs stood 60 to 77 um from its 16
# registers, which read 72 to 78 ps of clock slew at TT after routing
# against 60 ps. There, no register pin within 40 um of its driver (cell
# origins) read more than 39.5 ps at TT, and pins 60 um and more away read
# up to 78.4 ps. The ECO's clock repair later moved one such register,
# part_cube_valid[4]_reg, 71 um from clkbuf_2_1__f_clock_top_clk_c_0_net_regs,
# to a near leaf; the router then took that buffer's net again, from 3.0 to
# 8.4 kOhm, and the cube port's leaf behind it came 46 ps later. A first
# trial with a buffer one level below the far registers' driver (run t15a)
# put them up to 20 ps late and took the whole block's skew at the tree
# from 87.6 to 108.1 ps at SS.
proc split_far_leaves {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set split 0
  set moved 0
  set removed 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far [list $inst CLK]
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    drive_from_buffer clock_leaf_$split [[$driver getMaster] getName] $x $y [[$driver findITerm A] getNet] $far
    puts "clock: [llength $far] registers of $name more than $reach_um um from [$driver getName] on its copy clock_leaf_$split"
    incr split
    incr moved [llength $far]
    # A driver left without loads goes
    if {[llength [$net getITerms]] == 1} {
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "clock: $moved registers far from their tree buffer on $split copies of it beside them, $removed buffers left without loads removed"
}
split_far_leaves $clock_leaf_reach

# Balance the top's registers to the partitions' registers. The partition's
# timing view gives its own insertion, and the top's registers are aimed at
# the partitions' pin arrival plus the mean of that insertion, or later where
# the bank gates' registers cannot come earlier. Every delay goes ahead of a
# bank gate or of the first buffer of a tree's register branch, so that no
# leaf is padded.
set handle [open [lindex [block_libs slow] 0]]
set view [read $handle]
close $handle
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $view -> partition_first]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $view -> partition_last]} {
  utl::error FLW 77 "no clock tree path of the partition's clock pin in its slow timing view"
}
set partition_insertion [expr {($partition_first + $partition_last) / 2.0}]

# Group the registers by the bank gate nearest above their clock pins, and
# the others by the first buffer below their tree's root
proc clock_group_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set below ""
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_top_* [$driver getName]]} {
      return $below
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    } elseif {[string match BUF* $master]} {
      set below [$driver getName]
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc middle_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}
set groups [dict create]
set banks {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group_of $inst]
  if {$group eq "" || [string match $clock_root_gates $group]} {
    continue
  }
  dict lappend groups $group [get_pins [$inst getName]/CLK]
  if {[string match ICG* [[[$block findInst $group] getMaster] getName]]} {
    lappend banks $group
  }
}
set banks [lsort -unique $banks]

# Balance without the derates, as the partitions' own figures are taken
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement
set pin_arrivals [dict values [partition_pin_arrivals $partition_drivers]]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
set earliest_aim [expr {$pin_mean + $partition_insertion + $partition_driver_delay}]

# Bring each bank gate one buffer nearer the root while the middle of its
# registers' arrivals is more than half a buffer past the earliest aim
for {set round 0} {$round < $top_root_stages} {incr round} {
  set changed 0
  foreach group $banks {
    if {[middle_arrival [dict get $groups $group]] > $earliest_aim + $top_root_step / 2.0} {
      incr changed [advance_gate [$block findInst $group]]
    }
  }
  estimate_parasitics -placement
  if {$changed == 0} {
    break
  }
}
set latest_group $earliest_aim
dict for {group pins} $groups {
  set latest_group [expr {max($latest_group, [middle_arrival $pins])}]
}
set top_target [expr {min(max($earliest_aim, $latest_group - $top_root_step / 2.0), $earliest_aim + $top_aim_range)}]
puts "clock: partition insertion [format %.1f $partition_first] to [format %.1f $partition_last] ps, pins at [format %.1f $pin_mean] ps, bank gates advanced in $round rounds, latest group at [format %.1f $latest_group] ps, top registers aimed at [format %.1f $top_target] ps"

# Delay the register branches and the bank gates that come early, and pad
# the partition pins, one buffer a round
proc pad_early_groups {} {
  global groups partition_drivers partition_insertion partition_driver_delay partition_pin_window
  global top_target top_root_step clock_buffers channel_y delays
  set block [ord::get_db_block]
  set added 0
  dict for {group pins} $groups {
    if {[middle_arrival $pins] < $top_target - $top_root_step / 2.0} {
      set inst [$block findInst $group]
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      lassign [$inst getLocation] x y
      drive_from_buffer clock_delay_$delays [lindex $clock_buffers 0] $x $y [[$inst findITerm $pin] getNet] [list [list $inst $pin]]
      incr delays
      incr added
    }
  }
  dict for {phase driver} $partition_drivers {
    lassign $driver last column_x
    if {[dict get [partition_pin_arrivals $partition_drivers] $phase] + $partition_insertion + $partition_driver_delay < $top_target - $partition_pin_window / 2.0} {
      drive_from_buffer clock_delay_$delays [lindex $clock_buffers 0] $column_x $channel_y [[$last findITerm A] getNet] [list [list $last A]]
      incr delays
      incr added
    }
  }
  estimate_parasitics -placement
  return $added
}
set delays 0
for {set round 0} {$round < $top_root_stages && [pad_early_groups] > 0} {incr round} {}

# Legalise, which moves the stacked buffers by up to 40 ps of arrival, and
# pad again the groups that it left early
for {set pass 0} {$pass < 3} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  if {[pad_early_groups] == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
dict for {phase arrival} [partition_pin_arrivals $partition_drivers] {
  puts "clock: partition pins of $phase at [format %.1f $arrival] ps"
}
set off {}
dict for {group pins} $groups {
  set median [middle_arrival $pins]
  if {abs($median - $top_target) > $top_root_step} {
    lappend off "$group [llength $pins] registers about [format %.1f $median] ps"
  }
}
set arrivals [lsort -real [lmap pin [concat {*}[dict values $groups]] {get_property $pin arrival_max_rise}]]
puts "clock: [dict size $groups] groups balanced in $round rounds with $delays buffers, top registers below the roots from [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps, median [format %.1f [lindex $arrivals [expr {[llength $arrivals] / 2}]]] ps; [llength $off] groups more than a buffer off the aim"
foreach item $off {
  puts "clock: off the aim: $item"
}
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]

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

foreach inst $held {
  $inst setPlacementStatus PLACED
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

# Top placement
source flow/zfe/setup.tcl
open_stage power
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Float the scan inputs, then give each remaining tie load its own tie cell.
# In the other order every scan input keeps a tie cell that the stitch leaves
# driving nothing.
release_scan_inputs
foreach tie_pin [get_lib_pins {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
  repair_tie_fanout -separation 0 $tie_pin
}

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# Keep the detection FIFO in the east edge channel beside its port. Placed
# by its pull alone it sat 135 um inside, where det_tready missed its port
# budget by 40 ps after the clock tree.
set east_edge [expr {[[$block getDieArea] xMax] - round($core_margin * $dbu)}]
set fence_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set fence_west [expr {max($fence_west, [[$inst getBBox] xMax] + round($partition_halo * $dbu))}]
  }
}
set fence_middle [expr {round($det_fence_middle * $dbu)}]
set fence_half [expr {round($det_fence_height * $dbu / 2)}]
set fence [odb::dbRegion_create $block det_fifo_fence]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence $fence_west [expr {$fence_middle - $fence_half}] $east_edge [expr {$fence_middle + $fence_half}]
set group [odb::dbGroup_create $fence det_fifo]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $det_fence_patterns {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  utl::error FLW 73 "no instance matches $det_fence_patterns"
}
puts "place: $members instances of $det_fence_patterns fenced in the east edge channel"

# Place timing driven at the slow corner
buffer_ports -inputs -outputs
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage place global_place

# Move the cells out of the north and south edge channels into the nearest
# channel that reaches the central one. Global route takes no wire over a
# partition, so a cell there reaches the central channel only through a
# column channel: a register that the placer had put beside the reset pin got
# its clock over a 550 ps detour. Blockages there stop global placement from
# converging and fail the tap cells' placement check.
set die [$block getDieArea]
set outer [expr {round($outer_channel * $dbu)}]
set edges [list [$die xMin] [$die xMax]]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
    lappend rows [$box yMin] [$box yMax]
  }
}
set edges [lsort -integer -unique $edges]
set centres {}
foreach {left right} $edges {
  lappend centres [expr {($left + $right) / 2}]
}
set rows [lsort -integer -unique $rows]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= [$die yMin] + $outer && $y + [$master getHeight] <= [$die yMax] - $outer} {
    continue
  }
  set best [lindex $centres 0]
  foreach centre $centres {
    if {abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  set target_y [expr {$y < [$die yMin] + $outer ? [lindex $rows 0] + round($partition_halo * $dbu) : [lindex $rows end] - round($partition_halo * $dbu) - [$master getHeight]}]
  $inst setLocation $best $target_y
  incr moved
}
puts "place: $moved cells moved out of the north and south edge channels"


# Hang each partition's chains on its own scan ports, partition p on bits 8p to 8p+7
set scan_in_ports [port_names scan_in*]
set scan_out_ports [port_names scan_out*]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getName] : [continue]}
}]]
set chains_per_partition [llength [lmap iterm [[$block findInst [lindex $partitions 0]] getITerms] {
  expr {[string match scan_in* [[$iterm getMTerm] getName]] ? 1 : [continue]}
}]]
foreach name $partitions {
  regexp {(\d+)\D*$} $name -> index
  set first [expr {$index * $chains_per_partition}]
  set last [expr {$first + $chains_per_partition - 1}]
  connect_block_chains [$block findInst $name] [lrange $scan_in_ports $first $last] [lrange $scan_out_ports $first $last]
}

# Stitch the top's flops by location, each phase group on its own third of
# the top chains. A chain takes the flops of one clock gate before those of
# the next, so that few shift paths cross between gated branches of the tree,
# whose skew would need hold buffers. Each chain starts and ends on the
# group's flops nearest its pins: in a trial, chain ends up the west edge
# channel took 330 ps of wire to the south edge.
set groups {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend groups [phase_gate_of $inst] $inst
  }
}
set first_top [expr {[llength $partitions] * $chains_per_partition}]
set chains_per_group [expr {([llength $scan_in_ports] - $first_top) / [dict size $groups]}]
set group_index 0
foreach gate [lsort [dict keys $groups]] {
  set first [expr {$first_top + $group_index * $chains_per_group}]
  set last [expr {$first + $chains_per_group - 1}]
  puts "scan: group $group_index clocked by $gate"
  stitch_chains [order_by_clock_gate [dict get $groups $gate]] \
    [lrange $scan_in_ports $first $last] [lrange $scan_out_ports $first $last] 1 1
  incr group_index
}

# Bring the scan pins under the ends of their chains and buffer them at both
# ends. In run t6 the stitch came after port buffering, so 59 scan ports
# drove or were driven with no buffer, over nets of up to 87 fF.
set scan_ports [concat $scan_in_ports $scan_out_ports]
remove_idle_port_buffers $scan_ports
move_scan_pins $scan_ports M5 0.576 $edge_channel
buffer_scan_ports $scan_ports 20
estimate_parasitics -placement

# Repair slew, load and setup, then legalize
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer" -max_passes 20
# Legalize with a wide window, because the channels are narrow and long
detailed_placement -max_displacement {500 100}
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage place

# Check the placed design
check_macros
check_supplies
check_constrained_endpoints

save_stage place

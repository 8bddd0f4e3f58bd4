# Top setup
set design zfe
set build_dir build/zfe
# A trial run may read and write its stages elsewhere
if {[info exists ::env(TRIAL_DIR)]} {
  set build_dir $::env(TRIAL_DIR)
}
set hard_blocks {zfe_partition}

# Flow constraints, in ps
set sdc_file constraints/zfe_flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
set ocv_derate 0.05

# Floorplan: channels on the 0.432 um grid of sites and M5 tracks, 0.27 um rows vertically
set partition_master zfe_partition
set edge_channel 11.664
set column_channel 11.664
set row_channel 11.88
set outer_channel 5.94
set core_margin 1.08
set partition_halo 1.08

# Fence of the detection FIFO and its output register in the east edge
# channel, centred on the det_ pins
set det_fence_patterns {u_det_fifo.* det_t*_reg}
set det_fence_middle 130.68
set det_fence_height 60.0

# Bumps on a 50 um grid, VDD where row and column add up to an even number
set bump_pitch 50.0
set bump_origin 25.0
set bump_pad 16.0

# Clock tree from the test clock controller's gates to the partitions and
# the top's registers
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_gates u_test_clock.u_gate_?.u_icg
set clock_gate_master ICGx4_ASAP7_75t_SL
# Largest spread of the six partition pins' arrival at the slow corner, in ps
set partition_pin_window 8
# The top's registers are aimed at most top_aim_range ps past the
# partitions' pin arrival plus their mean insertion and the delay of the
# driver that the partition's own clock figures include, at the slow corner. Balancing takes
# at most this many rounds, with delay buffers of about this many ps.
set partition_driver_delay 22
set top_aim_range 80
set top_root_stages 16
set top_root_step 20
# The free-clock registers get their clock this much ahead of the gated
# registers' median, in ps at the slow corner, through at most this many
# buffers
set free_clock_lead 20
set free_clock_stages 24
# Largest span of the registers on one chain, in um
set free_clock_span 20
# Port registers whose clock comes more than this many ps ahead of the mean
# arrival get a later one, through at most this many buffers
set port_clock_window 15
set port_clock_stages 8
# Registers farther than this many um from the tree buffer that drives them
# get a leaf buffer of their own
set clock_leaf_reach 40

# Repair margins in ps
set setup_margin 5
set hold_margin 10

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# Global route keeps a tenth of each layer free. With a quarter, the placed
# top already overflowed on M6 in the central channel, whose horizontal
# tracks it fills to about three quarters.
set routing_adjustment 0.10
# Stop detailed route after 36 iterations. In run t6 it reached 3 markers at
# its 35th and kept them, while its stubborn-tile passes took up to 19 min
# each; the ECO routes the markers' nets again.
set droute_iterations 36

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}

# Count global route overflow inside the central channel, between the partition rows
proc report_channels {report} {
  global partition_master
  set rows [lsort -unique -integer [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $partition_master ? [[$inst getBBox] yMin] : [continue]}
  }]]
  set dbu [[ord::get_db] getDbuPerMicron]
  set height [expr {double([[[ord::get_db] findMaster $partition_master] getHeight]) / $dbu}]
  set channel_bottom [expr {double([lindex $rows 0]) / $dbu + $height}]
  set channel_top [expr {double([lindex $rows 1]) / $dbu}]
  set die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $dbu}]
  lassign [count_overflow $report [list 0 $channel_bottom $die_width $channel_top]] total central
  set handle [open [file dirname $report]/channels.txt w]
  puts $handle "overflow $total"
  puts $handle "central_channel_overflow $central"
  close $handle
  puts "report: global route overflow $total, in the central channel $central"
}

# The instance that drives a net, or "" if none does
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# Phase group of a top flop: the topmost clock gate above its clock pin. Bank
# clock gates and buffers are walked through up to the test clock
# controller's gate.
proc phase_gate_of {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $gate
}

# Order flops by the gate or port that drives their clock net: gates from west
# to east by the mean x of their flops, and each gate's flops along a
# serpentine of 20 um bands
proc order_by_clock_gate {flops} {
  set members {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    set driver [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    dict lappend members $driver $inst
  }
  set keyed {}
  dict for {driver insts} $members {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $insts]}] $driver]
  }
  set band [expr {20 * [[ord::get_db] getDbuPerMicron]}]
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[serpentine_order [dict get $members [lindex $item 1]] $band]
  }
  puts "scan: [llength $ordered] flops ordered under [dict size $members] clock drivers"
  return $ordered
}

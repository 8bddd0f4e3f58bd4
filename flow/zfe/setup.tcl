# Top setup
set design zfe
set build_dir build/zfe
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

# Bumps on a 50 um grid, VDD where row and column add up to an even number
set bump_pitch 50.0
set bump_origin 25.0
set bump_pad 16.0

# Clock tree from the test clock controller's gates to the partitions and
# the top's registers
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_gates u_test_clock.u_gate_*
set clock_gate_master ICGx4_ASAP7_75t_SL

# Repair margins in ps
set setup_margin 5
set hold_margin 10

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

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

# Phase group of a top flop: the topmost clock gate above its clock pin. Bank
# clock gates and buffers are walked through up to the test clock
# controller's gate.
proc phase_gate_of {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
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

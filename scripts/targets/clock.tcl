# Clock insertion and skew

set target_script clock
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
set target_suffix _$corner
source [file join [file dirname [info script]] verdict.tcl]
set database [open_level zfe_partition cts]
if {$corner ni {slow fast}} {
  cannot_run $design/clock_insertion_${corner}_ps 595 - "unknown corner $corner"
}
open_stage $stage $corner

# Time clk alone, propagated, with the driver of the sign-off constraints
create_clock -name clk -period 833 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [all_clocks]

# Extract a routed database, and estimate the others as the flow does, with clock wires on M5
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  file mkdir $results_dir
  set spef $results_dir/clock_${design}_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "clock: parasitics extracted from the routed wires"
} else {
  set_flow_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock: parasitics estimated from the placement"
}
apply_case

# Collect every flop and SRAM clock pin, and each partition's clock pin at the top
set register_pins {}
set partition_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [sta::Pin_instance $pin] ref_name] eq "zfe_partition"} {
    lappend partition_pins $pin
  } else {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  cannot_run $design/clock_insertion_${corner}_ps 595 $database "no register clock pins in $database"
}

# Refuse a database without a tree, where one net still feeds the registers
set sinks_of_net {}
foreach pin $register_pins {
  dict incr sinks_of_net [get_full_name [sta::Pin_net $pin]]
}
lassign [lsort -stride 2 -index 1 -integer -decreasing $sinks_of_net] widest_net widest_fanout
if {$widest_fanout > 100} {
  cannot_run $design/clock_insertion_${corner}_ps 595 $database \
    "no clock tree at $stage: net $widest_net feeds $widest_fanout clock pins"
}

# Find the earliest and latest arrival of the rising edge of clk
set earliest Inf
set latest -Inf
set unclocked {}
foreach pin $register_pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
}
if {$latest == -Inf} {
  cannot_run $design/clock_insertion_${corner}_ps 595 $database "clk reaches no register in $database"
}
puts [format "clock: %d register and SRAM clock pins of %s at %s, %s corner" [llength $register_pins] $design $stage $corner]
puts [format "clock: earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock: latest %.1f ps at %s" $latest $latest_pin]
foreach name [lrange $unclocked 0 9] {
  puts "clock: $name is not reached by clk"
}

# Keep the partition's own range for the top
if {$design eq "zfe_partition"} {
  file mkdir $results_dir
  set handle [open $results_dir/clock_zfe_partition_$corner.insertion w]
  puts $handle "database $database"
  puts $handle "earliest_ps $earliest"
  puts $handle "latest_ps $latest"
  close $handle
}

# Add each partition's own range to the top's arrival at its clock pin.
# The partition's range was timed with the sign-off driver on its pin, so
# it counts that driver once more than flat timing would.
if {[llength $partition_pins] > 0} {
  set partition_report $results_dir/clock_zfe_partition_$corner.insertion
  if {[info exists ::env(PARTITION_CLOCK)] && $::env(PARTITION_CLOCK) ne ""} {
    set partition_report $::env(PARTITION_CLOCK)
  }
  if {![file exists $partition_report]} {
    cannot_run $design/clock_insertion_${corner}_ps 595 $database "no partition clock figures $partition_report"
  }
  set handle [open $partition_report]
  set partition [read $handle]
  close $handle
  if {![dict exists $partition earliest_ps] || ![dict exists $partition latest_ps]} {
    cannot_run $design/clock_insertion_${corner}_ps 595 $partition_report "no earliest_ps and latest_ps in $partition_report"
  }
  puts [format "clock: partition range %.1f to %.1f ps from %s, read from %s" \
    [dict get $partition earliest_ps] [dict get $partition latest_ps] [dict get $partition database] $partition_report]
  foreach pin $partition_pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set first [expr {$early + [dict get $partition earliest_ps]}]
    set last [expr {$late + [dict get $partition latest_ps]}]
    puts [format "clock: %s arrives at %.1f ps, its registers from %.1f to %.1f ps" [get_full_name $pin] $late $first $last]
    if {$first < $earliest} {
      set earliest $first
      set earliest_pin [get_full_name $pin]
    }
    if {$last > $latest} {
      set latest $last
      set latest_pin [get_full_name $pin]
    }
  }
}

judge $design/clock_unreached_pins_$corner [llength $unclocked] 0 [expr {[llength $unclocked] == 0}] $database
judge $design/clock_insertion_${corner}_ps [format %.1f $latest] 595 [expr {$latest <= 595.0}] $database
judge $design/clock_skew_${corner}_ps [format %.1f [expr {$latest - $earliest}]] 100 [expr {$latest - $earliest <= 100.0}] $database
finish

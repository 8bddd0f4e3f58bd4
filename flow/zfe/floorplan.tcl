# Top floorplan
source flow/zfe/setup.tcl

# Read the netlist with the partition as a hard macro
read_platform_lefs
foreach lef [block_lefs] {
  read_lef $lef
}
read_platform_libs slow
foreach lib [block_libs slow] {
  read_liberty $lib
}
read_verilog $build_dir/synth/$design.synth.v
link_design $design
read_flow_constraints

# Find the partitions and order them by index, row 0 to the north
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 6} {
  utl::error FLW 40 "expected six partitions, found [llength $partitions]"
}
set master [$db findMaster $partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# Size the die from the partition and the channels
set die_width [expr {3 * $partition_width + 2 * $column_channel + 2 * $edge_channel}]
set die_height [expr {2 * $partition_height + $row_channel + 2 * $outer_channel}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_platform_tracks
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um,\
  partition [format %.3f $partition_width] x [format %.3f $partition_height] um"

# Place the partitions in two rows of three. The south row is mirrored about
# the x axis, so both rows face their ports to the central channel.
foreach item $partitions {
  lassign $item index inst
  set column [expr {$index % 3}]
  set row [expr {$index / 3}]
  set x [expr {$edge_channel + $column * ($partition_width + $column_channel)}]
  if {$row == 0} {
    set y [expr {$outer_channel + $partition_height + $row_channel}]
    set orient R0
  } else {
    set y $outer_channel
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts "floorplan: [$inst getName] at [format %.3f $x] [format %.3f $y] $orient"
}
set channel_bottom [expr {$outer_channel + $partition_height}]
set channel_top [expr {$channel_bottom + $row_channel}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]

# Remove the rows of the north edge channel, which no top logic needs, then
# cut the rows around the partitions and add taps
set north [expr {round(($die_height - $outer_channel) * $dbu)}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $north} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Place a group of pins along one edge, centred on a point, on every step-th track
proc place_edge_pins {pins edge layer centre pitch} {
  global die_width die_height
  set count [llength $pins]
  set position [expr {$centre - $pitch * ($count - 1) / 2.0}]
  foreach pin $pins {
    switch $edge {
      west {set location [list 0.25 $position]; set size {0.5 0.024}}
      east {set location [list [expr {$die_width - 0.25}] $position]; set size {0.5 0.024}}
      south {set location [list $position 0.25]; set size {0.024 0.5}}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
}

# Streams: cube and cue on the west edge, detections on the east, both around the central channel
set west_pins {}
foreach pattern {cube_tvalid cube_tdest* cube_tuser* cube_tlast cube_tdata* cube_tready
                 cue_tvalid cue_tlast cue_tdata* cue_tready} {
  lappend west_pins {*}[port_names $pattern]
}
place_edge_pins $west_pins west M4 $channel_middle 0.576
set east_pins {}
foreach pattern {det_tvalid det_tlast det_tdata* det_tready} {
  lappend east_pins {*}[port_names $pattern]
}
place_edge_pins $east_pins east M4 $channel_middle 0.576

# Test pins on the south edge: each column's chains under it, the clock and
# static test pins in the middle
set column_pins {{} {} {}}
set chains_per_partition [llength [lmap mterm [$master getMTerms] {
  expr {[string match scan_in* [$mterm getName]] ? 1 : [continue]}
}]]
foreach direction {scan_in scan_out} {
  set bits [port_names $direction*]
  set top_chains [expr {[llength $bits] - 6 * $chains_per_partition}]
  for {set column 0} {$column < 3} {incr column} {
    set pins [lindex $column_pins $column]
    foreach partition [list $column [expr {$column + 3}]] {
      lappend pins {*}[lrange $bits [expr {$partition * $chains_per_partition}] [expr {($partition + 1) * $chains_per_partition - 1}]]
    }
    set first [expr {6 * $chains_per_partition + $column * $top_chains / 3}]
    lappend pins {*}[lrange $bits $first [expr {$first + $top_chains / 3 - 1}]]
    lset column_pins $column $pins
  }
}
set middle [lindex $column_pins 1]
set half [expr {[llength $middle] / 2}]
lset column_pins 1 [concat [lrange $middle 0 [expr {$half - 1}]] {rst_n test_mode clk scan_en scan_frame} [lrange $middle $half end]]
for {set column 0} {$column < 3} {incr column} {
  set centre [expr {$edge_channel + ($column + 0.5) * $partition_width + $column * $column_channel}]
  place_edge_pins [lindex $column_pins $column] south M5 $centre 0.576
}
set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength [concat {*}$column_pins]]}]
if {$placed != [llength [get_ports *]]} {
  utl::error FLW 41 "placed $placed of [llength [get_ports *]] pins"
}
puts "floorplan: [llength $west_pins] pins west, [llength $east_pins] east, [expr {$placed - [llength $west_pins] - [llength $east_pins]}] south"

# Swap flops for scan flops, enabled from the register that drives the partitions'
# scan_en. The test clock controller, the scan enable register and the reset
# synchronizer run on the free clock and stay unscanned.
set enable_net [[[lindex $partitions 0 1] findITerm scan_en] getNet]
swap_scan_flops $enable_net {u_test_clock.* u_reset.u_sync.*} [[$block findBTerm clk] getNet]

save_stage floorplan

# Top global route
source flow/zfe/setup.tcl
open_stage_corners cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route with the layers' resistance in the cost, so that long nets take the
# upper layers. Without it the tree's branches and long data nets ran on M2
# to M4 around the middle of the central channel: in run t4 the worst path
# before repair read -461.6 ps, against -52.6 ps with it.
#
# Route and keep the congestion report. With overflow left, draw the layout
# and the congestion map and stop, because detailed route would not close.
set dir [stage_dir groute]
file mkdir $dir/reports
# The router writes its congestion report only where overflow is left, so
# an old report is removed first, and the total is read from the router's
# own final table as well.
file delete -force $dir/reports/congestion.rpt
utl::redirectStringBegin
global_route -resistance_aware -congestion_iterations 30 -congestion_report_file $dir/reports/congestion.rpt -allow_congestion -verbose
set route_log [utl::redirectStringEnd]
puts -nonewline $route_log
if {![regexp {(?n)^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> table_overflow]} {
  utl::error FLW 75 "no final congestion table in the global route's output"
}
report_channels $dir/reports/congestion.rpt
set handle [open $dir/reports/channels.txt]
set channels [read $handle]
close $handle
regexp {(?n)^overflow (\d+)} $channels -> overflow
regexp {(?n)^central_channel_overflow (\d+)} $channels -> central
if {$overflow != $table_overflow && !($overflow == 0 && ![file exists $dir/reports/congestion.rpt])} {
  puts "groute: the congestion report counts $overflow overflow, the router's table $table_overflow"
}
set overflow [expr {max($overflow, $table_overflow)}]
if {$overflow > 0} {
  save_layout_images $dir 1
  utl::error FLW 70 "global route left $overflow overflow, $central in the central channel"
}

estimate_parasitics -global_routing
check_placement -verbose
report_stage groute routed
report_clock_tree groute routed
save_stage groute

# Repair slew, load and timing on the routed wires. The placement estimate
# takes a net straight over the partitions, where global route takes it round
# them through the channels: in run t5, with no repair here, 349 pins broke
# the slew limit and the scan port nets missed setup by up to 920 ps. That
# run's repair had stopped on the router's heap underflow (GRT-0183), whose
# cause was not found; run t6 repaired here without it. The unrepaired
# database is saved first, and stays if the repair stops.
proc repair_routed {} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
  if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 10} message]} {
    puts "groute: hold repair stopped: $message"
  }
  detailed_placement -max_displacement {500 100}
  global_route -end_incremental -congestion_report_file [stage_dir groute]/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  # The repair estimates the nets that it makes by their Steiner trees, which
  # run straight over the partitions, and the incremental route then takes
  # them round through the channels: after one pass 76 pins still broke the
  # slew limit. Further passes of repair_design see those nets routed; a
  # second pass left 20. repair_timing is not run again, since on its
  # second incremental route the router stopped on GRT-0228.
  for {set pass 2} {$pass <= 3} {incr pass} {
    report_stage groute repair[expr {$pass - 1}]
    global_route -start_incremental
    repair_design
    detailed_placement -max_displacement {500 100}
    global_route -end_incremental -congestion_report_file [stage_dir groute]/reports/congestion_repair$pass.rpt
    estimate_parasitics -global_routing
  }
}
if {[info exists ::env(GROUTE_REPAIR)] && $::env(GROUTE_REPAIR) eq "0"} {
  puts "groute: repair after global route is off (GROUTE_REPAIR)"
} elseif {[catch {repair_routed} message]} {
  puts "groute: repair after global route stopped, the unrepaired database stays: $message"
} else {
  check_placement -verbose
  report_stage groute
  report_clock_tree groute
  save_stage groute
}
save_layout_images $dir 1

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

# Nothing is repaired here. After a route with the resistance in the cost,
# repair_design stopped on the router's heap underflow (GRT-0183) at its
# first step, with or without the router's incremental mode. The route met
# the period within 53 ps and hold within 13 ps (run t5), so the cells are
# repaired by ECO on the routed database, where detailed route has made up
# some of the setup.
estimate_parasitics -global_routing
check_placement -verbose
report_stage groute
report_clock_tree groute

save_stage groute
save_layout_images $dir 1

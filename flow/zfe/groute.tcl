# Top global route
source flow/zfe/setup.tcl
open_stage_corners cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route and keep the congestion report. With overflow left, draw the layout
# and the congestion map and stop, because detailed route would not close.
set dir [stage_dir groute]
file mkdir $dir/reports
# The router writes its congestion report only where overflow is left, so
# an old report is removed first, and the total is read from the router's
# own final table as well.
file delete -force $dir/reports/congestion.rpt
utl::redirectStringBegin
global_route -congestion_iterations 30 -congestion_report_file $dir/reports/congestion.rpt -allow_congestion -verbose
set route_log [utl::redirectStringEnd]
puts -nonewline $route_log
if {![regexp {(?n)^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> table_overflow]} {
  utl::error FLW 75 "no final congestion table in the global route's output"
}
estimate_parasitics -global_routing
report_stage groute routed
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

# Repair what the routes changed, then route the changes
global_route -start_incremental
# Hold is not repaired here. With the parasitics of global route, whose
# detours around the middle of the central channel lengthen some clock
# branches, 3,051 endpoints missed hold by up to 295 ps in run t4, and the
# repair had not ended after 50 minutes. Hold is judged after detailed route.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_stage groute
report_clock_tree groute

save_stage groute
save_layout_images $dir 1

# Top global route
source flow/zfe/setup.tcl
open_stage place
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Route and keep the congestion report
set dir [stage_dir groute]
file mkdir $dir/reports
global_route -congestion_iterations 30 -congestion_report_file $dir/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage groute

# Count overflow inside the central channel, between the partition rows
set rows [lsort -unique -integer [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq $partition_master ? [[$inst getBBox] yMin] : [continue]}
}]]
set dbu [[ord::get_db] getDbuPerMicron]
set channel_bottom [expr {double([lindex $rows 0]) / $dbu + [[[ord::get_db] findMaster $partition_master] getHeight] / double($dbu)}]
set channel_top [expr {double([lindex $rows 1]) / $dbu}]
set die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $dbu}]
lassign [count_overflow $dir/reports/congestion.rpt [list 0 $channel_bottom $die_width $channel_top]] total central
set handle [open $dir/reports/groute.summary.txt a]
puts $handle "overflow $total"
puts $handle "central_channel_overflow $central"
close $handle
puts "report: global route overflow $total, in the central channel $central"

# Draw the layout and the congestion map
save_stage groute
save_layout_images $dir 1

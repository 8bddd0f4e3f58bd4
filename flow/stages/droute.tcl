# Detailed route
source flow/$::env(DESIGN)/setup.tcl
open_stage_corners groute
set_routing_layers -signal $signal_layers -clock $clock_layers
set dir [stage_dir droute]
file mkdir $dir/reports

# Route on the guides of global route
set iterations 64
if {[info exists droute_iterations]} {
  set iterations $droute_iterations
}
detailed_route -output_drc $dir/reports/route_drc.rpt \
  -droute_end_iter $iterations -drc_report_iter_step 8 -verbose 1
save_stage droute

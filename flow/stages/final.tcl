# Final views
source flow/$::env(DESIGN)/setup.tcl
open_stage_corners eco
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set dir [stage_dir final]
file mkdir $dir/reports

# Fill the rows and connect the fill to the rails
filler_placement {FILLER* DECAP*}
global_connect
check_placement -verbose

# Write the database, the DEF for the GDS and the netlist first, because
# extraction drops the router's patches
save_stage final
write_def $dir/$design.def
write_verilog $dir/$design.v

# Extract once, since the kit has one set of rules, and time at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $dir/$design.spef
}
report_stage final
report_clock_tree final
save_layout_images $dir

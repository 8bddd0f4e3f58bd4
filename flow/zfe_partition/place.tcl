# Partition placement
source flow/zfe_partition/setup.tcl
open_stage power
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Float the scan inputs, then give each remaining tie load its own tie cell.
# In the other order every scan input keeps a tie cell that the stitch leaves
# driving nothing.
release_scan_inputs
foreach tie_pin [get_lib_pins {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
  repair_tie_fanout -separation 0 $tie_pin
}

# Place timing driven at the slow corner
buffer_ports -inputs -outputs
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage place global_place

# Stitch the chains by location, each from and to the flops nearest its pins
set scan_flops [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
stitch_chains $scan_flops [port_names scan_in*] [port_names scan_out*] 0 1
estimate_parasitics -placement

# Repair slew, load and setup, then legalize
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage place

# Check the placed design
check_macros
check_supplies
check_constrained_endpoints

save_stage place
save_layout_images [stage_dir place]

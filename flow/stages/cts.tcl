# Clock tree
source flow/$::env(DESIGN)/setup.tcl
open_stage_corners place
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate the tree's wires on M5, where it is routed. The platform's
# default is nearly three times the resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAMs' chip-enable gates off the clock. The tree builder would
# give them a tree of their own and delay the whole register tree by seven
# buffers to match it.
set gates {}
if {$clock_gates_off_tree ne ""} {
  set gates [take_clock_gates_off $clock_gates_off_tree]
}

# Build the tree in SLVT buffers
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Hang each gate ahead of the nearest leaf buffer of the register tree, so
# that the gate's own delay takes the leaf's place. An ICGx1 takes 190 ps
# to drive the macro's 25 fF clock pin, so the gates are sized up.
if {[llength $gates] > 0} {
  size_clock_gates $gates $clock_gate_master
  hang_on_nearest_leaf $gates clkbuf_leaf_* A
}
estimate_parasitics -placement
detailed_placement
report_clock_tree cts tree

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts tree

# Repair setup at the slow corner and hold at both, with margin for the
# flat timing of the whole block
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_tree cts

check_constrained_endpoints
save_stage cts

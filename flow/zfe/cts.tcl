# Top clock tree
source flow/zfe/setup.tcl
# Disconnect the registers that a clock net drives directly, other than gates
proc take_free_registers_off {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend registers [list $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach register $registers {
    [[lindex $register 0] findITerm [lindex $register 1]] disconnect
  }
  puts "clock: [llength $registers] registers taken off [$net getName]"
  return $registers
}

# Connect {instance pin} pairs to a net
proc hang_on_net {registers net} {
  foreach register $registers {
    [[lindex $register 0] findITerm [lindex $register 1]] connect $net
  }
  puts "clock: [llength $registers] registers on [$net getName]"
}

open_stage_corners place
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate the tree's wires on M5, where it is routed. The platform's
# default is nearly three times the resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Size up the test clock controller's gates, which drive whole phase groups
set block [ord::get_db_block]
set root_gates [lmap inst [$block getInsts] {
  expr {[string match $clock_root_gates [$inst getName]] ? [list $inst NULL] : [continue]}
}]
size_clock_gates $root_gates $clock_gate_master

# Take the registers on the free clock off it. The tree builder would delay
# them to the deepest gated register.
set free [take_free_registers_off [[$block findBTerm clk] getNet]]

# Build the tree in SLVT buffers
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Remove the buffers that the tree builder adds to balance gated branches.
# Through the nested bank gates they delayed every register by 150 ps and
# more at the slow corner, past the insertion limit.
set delay_buffers [lmap inst [$block getInsts] {
  expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
  puts "clock: [llength $delay_buffers] balancing buffers removed"
}

# Hang the free registers on the root buffer's net
hang_on_net $free [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]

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
# The skew between gated branches leaves thousands of scan shift paths
# short, so hold repair may run out of buffers. The stage then goes on, and
# the misses stay in its reports.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25} message]} {
  puts "clock: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_tree cts

check_constrained_endpoints
save_stage cts

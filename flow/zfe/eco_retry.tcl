# Second route of the ECO's repairs
# Runs in a session of its own on the repaired database that eco_route.tcl
# kept when the router stopped. The wires of the touched nets and of the nets
# whose pins had no access point are taken off, and the router runs again.
source flow/$::env(DESIGN)/setup.tcl
set dir [stage_dir eco]
file mkdir $dir/reports
if {![file exists $dir/retry.odb]} {
  puts "eco: no second route needed"
  exit
}
define_corners slow fast
foreach corner {slow fast} {
  read_platform_libs $corner [list -corner $corner]
  foreach lib [block_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $dir/retry.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the wires off the listed nets
set block [ord::get_db_block]
set handle [open $dir/retry_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared of [llength $names] nets taken off for the second route"

# The database keeps the guides of the last whole global route, not those of
# the ECO's incremental one, and the router keeps to a net's guides. On run
# t8 the second route thus joined the repaired nets along their old guides
# (net7891: guides from x 12 to 154 um for pins between 94 and 129 um, 114 fF
# and 1,738 ps at SS). The listed nets are therefore routed globally again
# first: each is marked changed by taking one pin off and putting it back.
global_route -start_incremental
set marked 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  incr marked
}
global_route -end_incremental -congestion_report_file $dir/reports/congestion_retry.rpt
puts "eco: $marked nets routed globally again for the second route"

# Keep the swapped database where the router stops again
if {[catch {route_detailed $dir/reports/eco_retry_drc.rpt} message]} {
  puts "eco: second route stopped, the swapped database stays: [lindex [split $message \n] 0]"
  exit
}
report_stage eco
report_clock_tree eco
save_stage eco
file delete $dir/retry.odb

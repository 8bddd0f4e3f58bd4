# Hold by delay buffers on the routed top
# The last step of the ECO, in two sessions of one corner each, because with
# both corners loaded the fast corner borrows slow delays. STEP=setup, at the
# slow corner, extracts the routed database and writes every register data
# pin's setup slack. STEP=hold, at the fast corner, puts a chain of buffers
# ahead of each data pin that still misses hold, where setup leaves room, and
# routes the new nets. On run t8 the ECO's hold repair left 19 endpoints
# between -42.0 and -11.2 ps at FF (RSZ-0064), each with at least 239 ps of
# setup slack at SS.
source flow/$::env(DESIGN)/setup.tcl
set step $::env(STEP)
set dir [stage_dir eco]
file mkdir $dir/reports
set corner [expr {$step eq "setup" ? "slow" : "fast"}]
open_stage eco $corner
set ::clock_tree_built 1

# The buffer of the chains, the slowest flavour of the hold repair's cell
set delay_cell BUFx2_ASAP7_75t_R
# Setup slack at SS that each buffer of a chain takes, in ps; a BUFx2 reads
# 29 to 61 ps at SS on run t8's worst path
set setup_per_buffer 80
# Longest chain ahead of one pin
set chain_limit 4
# A second hold session in the constraints of the shift mode (DELAY_MODE=shift,
# with FLOW_SDC=constraints/zfe_shift.sdc) mends the misses of the test
# modes, whose port budgets count from the free-clock registers' arrival: on
# run t15b sign-off read -1.5 ps at FF in shift and capture on 16 endpoints
# (cube_tdest[0] to u_cube_port.main_dest[0]_reg) after a func-mode hold
# session that left none. Its buffers take names of their own.
set prefix eco_delay
if {[info exists ::env(DELAY_MODE)]} {
  set prefix eco_delay_$::env(DELAY_MODE)
}

if {$step eq "setup"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/eco_delay.spef
  # The extraction does not annotate the timer; the written parasitics do
  read_spef $dir/eco_delay.spef
  # The constraints after the parasitics, as in eco_unbuffer.tcl
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set handle [open $dir/eco_delay_setup.txt w]
  set pins 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e10} {
      puts $handle "[get_full_name $pin] $slack"
      incr pins
    }
  }
  close $handle
  puts "eco: setup slack of $pins data pins written at SS"
  exit
}

# STEP=hold, at FF
read_spef $dir/eco_delay.spef
read_flow_constraints
set_propagated_clock [all_clocks]
set setup [dict create]
set handle [open $dir/eco_delay_setup.txt]
foreach line [split [string trim [read $handle]] \n] {
  dict set setup [lindex $line 0] [lindex $line 1]
}
close $handle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set misses [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
puts "eco: [llength $misses] endpoints within the hold margin of $hold_margin ps at FF"
# Take the names first: a path found before an edit is void after it
set endpoints [lmap path $misses {get_full_name [get_property $path endpoint]}]
set added 0
set skipped 0
foreach name $endpoints {
  set pin [get_pins $name]
  if {![dict exists $setup $name]} {
    puts "eco: $name has no setup slack at SS, left"
    incr skipped
    continue
  }
  set room [expr {int([dict get $setup $name] / $setup_per_buffer)}]
  lassign [sta::sta_to_db_pin $pin] iterm
  if {$iterm eq "" || $iterm eq "NULL"} {
    puts "eco: $name is no cell pin, left"
    incr skipped
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set chain 0
  while {[get_property $pin slack_min] < $hold_margin && $chain < min($chain_limit, $room)} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_cell] 0] -net $net -load_pins [list $pin] \
      -location $location -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    incr chain
    incr added
  }
  puts [format "eco: %s %d buffers, hold %.1f ps at FF" $name $chain [get_property $pin slack_min]]
}
puts "eco: $added delay buffers added, $skipped endpoints left"
if {$added == 0} {
  global_route -end_incremental
  exit
}

# Only the new cells are legalised, and every net on them is routed again
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $dir/reports/congestion_${prefix}.rpt
puts "eco: [dict size $nets] nets to route for the delay buffers"
if {[catch {route_detailed $dir/reports/${prefix}_drc.rpt} message]} {
  puts "eco: the delay buffers' route stopped, the database without them stays: [lindex [split $message \n] 0]"
  exit
}
check_placement -verbose
# A session in another mode's constraints keeps the stage's own constraints
if {[info exists ::env(DELAY_MODE)]} {
  write_db [stage_db eco]
  puts "flow: $::design saved at eco, its constraints kept"
} else {
  save_stage eco
}

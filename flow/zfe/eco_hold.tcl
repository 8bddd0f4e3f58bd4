# Hold ECO on the routed database, after the SLVT swaps of the ECO stage.
# Each SLVT data cell on a path that misses hold is swapped to LVT, where its
# setup slack allows. The flavours share footprint and pins, so the routing
# stays as it is. RVT is not used: the platform's fast and slow RVT views
# differ in their arcs (STA-1111), and in a trial on the global-route database
# swaps to RVT turned the worst slack to -781.7 ps on paths that report_checks
# did not list.
source flow/$::env(DESIGN)/setup.tcl
open_stage_corners eco
set ::clock_tree_built 1
set dir [stage_dir eco]
file mkdir $dir/reports

# The swaps kept every wire, so the routed database's parasitics still hold
foreach corner {slow fast} {
  read_spef -corner $corner $dir/droute.spef
}
# The constraints are read after the parasitics: the port budgets count from
# the registers' mean clock arrival, which they measure when they are read,
# as sign-off does. Read before, they took a later register as the mean on
# run t8 (det_tready read -25.9 ps here against -160.3 ps in sign-off).
read_flow_constraints
set_propagated_clock [all_clocks]
report_stage eco swapped
report_clock_tree eco swapped

# Setup slack, in ps at the slow corner, that a cell's output keeps before it
# is swapped.
set setup_guard 40
set block [ord::get_db_block]
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  set before $swapped
  # Collect the cells' output pins first, since a swap retimes the design and
  # leaves the paths found before it invalid. Ports are left out.
  set pins [dict create]
  # Only the data path counts: the points up to the startpoint are the
  # launching clock's, which the swaps leave alone.
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {$data && [get_property $pin direction] eq "output" && [string first / $name] > 0} {
        dict set pins $name 1
      }
      if {$name eq $start} {
        set data 1
      }
    }
  }
  foreach pin_name [dict keys $pins] {
    set pin [get_pins [string map {\[ \\[ \] \\]} $pin_name]]
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [string match ICG* $master] ||
        [regexp {^(clkbuf|clock_|free_clock)} [$inst getName]]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
      continue
    }
    set slower [[ord::get_db] findMaster ${stem}L]
    set setup [get_property $pin slack_max]
    if {$slower eq "NULL" || $setup eq "" || $setup < $setup_guard} {
      continue
    }
    $inst swapMaster $slower
    incr swapped
  }
  puts "eco: round $round, [llength $paths] endpoints within the hold margin, $swapped cells swapped to LVT"
  if {$swapped == $before} {
    break
  }
}
report_stage eco
report_clock_tree eco
save_stage eco

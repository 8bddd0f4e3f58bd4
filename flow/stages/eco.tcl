# Timing ECO on the routed database
source flow/$::env(DESIGN)/setup.tcl
open_stage_corners droute
set ::clock_tree_built 1
set_flow_dont_use
set dir [stage_dir eco]
file mkdir $dir/reports

# Time the routed wires at both corners, from the parasitics extracted in a
# session of their own. The top reads its constraints after them, since its
# port budgets count from the mean clock arrival that the constraints
# measure when they are read, as sign-off does (see eco_unbuffer.tcl); the
# partition, signed off with the old order, keeps it until it is rebuilt.
set after [expr {$::design eq "zfe"}]
if {!$after} {
  read_flow_constraints
}
foreach corner {slow fast} {
  read_spef -corner $corner $dir/droute.spef
}
if {$after} {
  read_flow_constraints
}
set_propagated_clock [all_clocks]
report_stage eco routed
report_clock_tree eco routed

# Swap the data cells of the failing paths to SLVT. The flavours share
# footprint and pins, so the routing stays as it is. The resizer's own swap
# does not run on extracted parasitics.
set block [ord::get_db_block]
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set before $swapped
  foreach path $paths {
    foreach point [get_property $path points] {
      lassign [sta::sta_to_db_pin [get_property $point pin]] iterm
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        set faster [[ord::get_db] findMaster ${stem}SL]
        if {$faster ne "NULL" && ![string match *clk* [$inst getName]]} {
          $inst swapMaster $faster
          incr swapped
        }
      }
    }
  }
  puts "eco: round $round, [llength $paths] paths within $setup_margin ps, $swapped cells swapped to SLVT"
  if {$swapped == $before} {
    break
  }
}
report_stage eco
report_clock_tree eco
save_stage eco

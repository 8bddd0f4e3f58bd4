# Hand-off views of a routed level
source flow/lib/platform.tcl
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
set views $::env(HANDOFF_VIEWS)
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message ODB 394

# Read the corner's cells, the hardened blocks' views and the final database
read_platform_libs $corner
foreach lib $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
puts "handoff: $design opened from $::env(HANDOFF_DATABASE) ($corner corner)"

# Write the netlist with scan and the tree, where the flow kept none
if {"netlist" in $views} {
  write_verilog $dir/$design.v
  puts "handoff: netlist $dir/$design.v"
}

# Write the netlist without physical-only cells. A master counts as physical
# only when every one of its pins is a supply pin (fill, taps, decaps).
if {"logic" in $views} {
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical $master
    }
  }
  if {[llength $physical] == 0} {
    error "no physical-only masters in $design, which a routed level always has"
  }
  write_verilog -remove_cells $physical $dir/$design.logic.v
  puts "handoff: netlist without [llength $physical] physical-only masters ([join $physical {, }]) $dir/$design.logic.v"
}

# Write the abstract from the routed layout
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  puts "handoff: LEF $dir/$design.lef"
}

# Drop the input driving cells from the flow's constraints, as for the
# partition's views, because the timing model would count the clock port's
# driver into every arc
if {"lib" in $views} {
  set handle [open $::env(HANDOFF_FLOW_SDC)]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set sdc_file $::env(HANDOFF_VIEWS_SDC)
  set handle [open $sdc_file w]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $handle $line
    }
  }
  close $handle
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)

  # Write one corner a session, so that no corner borrows another's delays
  write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib
  puts "handoff: timing view $dir/${design}_$corner.lib"
}

# Stage databases and timing setup
suppress_message STA 1212
suppress_message ODB 394

set thread_count 8
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count

proc stage_dir {stage} {
  return $::build_dir/$stage
}

proc stage_db {stage} {
  return [stage_dir $stage]/$::design.odb
}

# Read a stage database with one corner's views
proc open_stage {stage {corner slow}} {
  read_platform_libs $corner
  foreach lib [block_libs $corner] {
    read_liberty $lib
  }
  read_db [stage_db $stage]
  puts "flow: $::design opened at $stage ($corner corner)"
}

# Read a stage database with the slow and fast views, for repair at both corners
proc open_stage_corners {stage} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_platform_libs $corner [list -corner $corner]
    foreach lib [block_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [stage_db $stage]
  puts "flow: $::design opened at $stage (slow and fast corners)"
}

# Liberty views of hardened blocks below this level
proc block_libs {corner} {
  set libs {}
  foreach block $::hard_blocks {
    lappend libs build/$block/abstract/${block}_$corner.lib
  }
  return $libs
}

proc block_lefs {} {
  set lefs {}
  foreach block $::hard_blocks {
    lappend lefs build/$block/abstract/$block.lef
  }
  return $lefs
}

# Read the flow constraints and fail on a pattern that matches nothing
proc read_flow_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::sdc_file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 1 "constraints $::sdc_file: $message"
  }
  set misses [llength [lsearch -all -regexp [split $text \n] {not found}]]
  if {$misses > 0} {
    utl::error FLW 2 "constraints $::sdc_file: $misses commands match nothing"
  }

  # Add the on-chip variation of the flow's timing
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late [expr {1.0 + $::ocv_derate}]
  set_flow_parasitics
  puts "flow: constraints $::sdc_file read, derates +-[expr {100 * $::ocv_derate}]%"
}

# Save the database, and the constraints as the stage read them
proc save_stage {stage} {
  file mkdir [stage_dir $stage]
  write_db [stage_db $stage]
  if {[llength [all_clocks]] > 0} {
    write_sdc -no_timestamp [stage_dir $stage]/$::design.sdc
  }
  puts "flow: $::design saved at $stage"
}

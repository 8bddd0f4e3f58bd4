# Target verdicts and results

set target_failures 0
set target_rows {}
if {![info exists target_suffix]} {
  set target_suffix ""
}

# Place the results beside the other runs unless a folder is given
set results_dir build/targets
if {[info exists ::env(RESULTS)] && $::env(RESULTS) ne ""} {
  set results_dir $::env(RESULTS)
}

# Judge one figure and keep its row: target, figure, limit, verdict, source
proc judge {target figure limit passed source} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts "$::target_script: $target $figure, limit $limit: $verdict"
  if {!$passed} {
    incr ::target_failures
  }
  lappend ::target_rows [list $target $figure $limit $verdict $source]
}

proc write_rows {} {
  file mkdir $::results_dir
  set handle [open $::results_dir/$::target_run.tsv w]
  foreach row $::target_rows {
    puts $handle [join $row \t]
  }
  close $handle
}

# Stop with an error row, because a target that cannot be measured has failed
proc cannot_run {target limit source message} {
  puts "$::target_script: ERROR $message"
  lappend ::target_rows [list $target - $limit ERROR $source]
  write_rows
  puts "$::target_script: cannot run"
  exit 2
}

proc finish {} {
  write_rows
  if {$::target_failures > 0} {
    puts "$::target_script: $::target_failures FAILED"
    exit 1
  }
  puts "$::target_script: all passed"
  exit 0
}

# Read the stage database of a level, named by DESIGN and STAGE
proc open_level {default_design default_stage} {
  set ::design $default_design
  if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne ""} {
    set ::design $::env(DESIGN)
  }
  set ::stage $default_stage
  if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
    set ::stage $::env(STAGE)
  }
  set ::target_run ${::target_script}_$::design$::target_suffix
  set database build/$::design/$::stage/$::design.odb
  if {![file exists flow/$::design/setup.tcl]} {
    cannot_run $::design/$::target_script - flow/$::design/setup.tcl "no flow setup for $::design"
  }
  if {![file exists $database]} {
    cannot_run $::design/$::target_script - $database "no database $database"
  }
  uplevel #0 [list source flow/$::design/setup.tcl]
  puts "$::target_script: reading $database"
  return $database
}

# Apply a test case, a Tcl file that damages the design in memory so that the target must fail
proc apply_case {} {
  if {[info exists ::env(TARGET_CASE)] && $::env(TARGET_CASE) ne ""} {
    puts "$::target_script: applying $::env(TARGET_CASE)"
    uplevel #0 [list source $::env(TARGET_CASE)]
  }
}

# Tell standard cells with a function from macros, taps, fill and decap
proc logic_cell {master} {
  if {[$master isBlock] || [string match ENDCAP* [$master getType]]} {
    return 0
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    return 0
  }
  return [expr {![regexp {^(DECAP|FILLER)} [$master getName]]}]
}

proc master_area {master} {
  set dbu [[ord::get_db] getDbuPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

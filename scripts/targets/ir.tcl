#!/usr/bin/env tclsh
# Static IR drop at 1.25 times each workload's power

package require json
set target_script ir
source [file join [file dirname [info script]] verdict.tcl]
set target_run ir

# Static drop is linear in the currents, so the drop at 1.25 times the power
# is 1.25 times the drop that sign-off reports at the workload's own power.
set scale 1.25
set limits {zfe_partition 0.5 zfe 2.5 whole 3.0}

if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
  cannot_run ir_drop_pct 3.0 - "usage: ir.tcl WORKLOAD PARTITION_REPORT TOP_REPORT ..."
}

# Read the drop of one level from a sign-off report
proc level_drop {workload level path} {
  set target $workload/${level}_ir_drop_pct
  set limit [dict get $::limits $level]
  if {![file exists $path]} {
    cannot_run $target $limit $path "no report $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} report]} {
    cannot_run $target $limit $path "$path is not JSON"
  }
  if {![dict exists $report top] || [dict get $report top] ne $level} {
    cannot_run $target $limit $path "$path is not a report of $level"
  }
  if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail open}} {
    cannot_run $target $limit $path "$path has no ir check that ran"
  }
  if {![dict exists $report checks ir figures ir_drop_pct value]} {
    cannot_run $target $limit $path "$path has no figure ir_drop_pct"
  }
  set drop [dict get $report checks ir figures ir_drop_pct value]
  if {![string is double -strict $drop]} {
    cannot_run $target $limit $path "ir_drop_pct in $path is not a number"
  }
  puts "ir: $workload read $path, $level drops $drop% at the workload's own power ([dict get $report checks ir status] in sign-off)"
  return $drop
}

foreach {workload partition_report top_report} $argv {
  set partition_drop [level_drop $workload zfe_partition $partition_report]
  set top_drop [level_drop $workload zfe $top_report]
  foreach level {zfe_partition zfe} drop [list $partition_drop $top_drop] source [list $partition_report $top_report] {
    set scaled [expr {$scale * $drop}]
    set limit [dict get $limits $level]
    judge $workload/${level}_ir_drop_pct [format %.3f $scaled] $limit [expr {$scaled <= $limit}] $source
  }

  # Add the levels, because their drops add along the supply path
  set whole [expr {$scale * ($partition_drop + $top_drop)}]
  set limit [dict get $limits whole]
  judge $workload/ir_drop_pct [format %.3f $whole] $limit [expr {$whole <= $limit}] "$partition_report $top_report"
}
finish

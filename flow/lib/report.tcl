# Stage reports

# Utilization of standard cells and macros over the core
proc placed_utilization {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db] getDbuPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [expr {100.0 * $area / $core_area}]
}

# Write timing, area and figures of a step to the folder of its stage
proc report_stage {stage {step ""}} {
  if {$step eq ""} {
    set step $stage
  }
  set dir [stage_dir $stage]/reports
  file mkdir $dir
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
      incr flops
    }
    if {[string match SDF* $name]} {
      incr scan_flops
    }
  }
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set utilization [placed_utilization]

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $dir/$step.worst_paths.rpt
  report_checks -path_delay max -format end -group_path_count 50 > $dir/$step.worst_endpoints.rpt
  report_design_area > $dir/$step.area.rpt

  set handle [open $dir/$step.summary.txt w]
  puts $handle "step $step"
  puts $handle "cells $cells"
  puts $handle "flops $flops"
  puts $handle "scan_flops $scan_flops"
  puts $handle "utilization_pct [format %.2f $utilization]"
  puts $handle "wns_ps [format %.1f $wns]"
  puts $handle "tns_ps [format %.1f $tns]"
  close $handle
  puts "report: $step cells $cells, flops $flops ($scan_flops scan), utilization [format %.1f $utilization]%,\
    WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
  report_checks -path_delay max -group_path_count 1 -digits 1
}

# Count congestion markers of the global route inside one area, in um
proc count_overflow {report area} {
  lassign $area x1 y1 x2 y2
  set total 0
  set inside 0
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      regexp {overflow:\s*(\d+)} $line -> overflow
      if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> bx1 by1 bx2 by2]} {
        incr total $overflow
        if {$bx2 > $x1 && $bx1 < $x2 && $by2 > $y1 && $by1 < $y2} {
          incr inside $overflow
        }
        set overflow 0
      }
    }
    close $handle
  }
  return [list $total $inside]
}

# Draw the layout without the supply nets, and the routing congestion map once routed
proc save_layout_images {dir {congestion 0}} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {double([$die dx]) / [[ord::get_db] getDbuPerMicron] / 1600}]
  save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $dir/layout.png
  puts "report: image $dir/layout.png"
  if {$congestion} {
    save_image -resolution $resolution -display_option [list "Heat Maps/Routing Congestion" true] $dir/congestion.png
    puts "report: image $dir/congestion.png"
  }
}

# Write the clock latency, skew and hold slack of each corner to the stage's reports
proc report_clock_tree {stage {step ""}} {
  if {$step eq ""} {
    set step $stage
  }
  set dir [stage_dir $stage]/reports
  file mkdir $dir
  set handle [open $dir/$step.clock.txt w]
  foreach corner [sta::scenes] {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $handle "corner $corner setup_wns_ps [format %.1f $setup] hold_wns_ps [format %.1f $hold]"
    puts "report: $step $corner setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps"
  }
  close $handle
  foreach corner [sta::scenes] {
    report_clock_latency -scenes $corner -digits 1 >> $dir/$step.clock.txt
    report_clock_skew -scenes $corner -digits 1 >> $dir/$step.clock.txt
  }
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $dir/$step.worst_hold_paths.rpt
}

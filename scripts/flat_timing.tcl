# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set scope $::env(FLAT_SCOPE)
set out $::env(FLAT_OUT)
set clocks $::env(FLAT_CLOCKS)
sta::set_thread_count $::env(FLAT_THREADS)

set top_module zfe
set partition_module zfe_partition
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5}
# The partition's clock input; a bad-input case may name another
set partition_clock clk
if {[info exists ::env(FLAT_PARTITION_CLOCK)]} {
  set partition_clock $::env(FLAT_PARTITION_CLOCK)
}

if {$scope eq "block"} {
  set name ${mode}_$corner
  set sdc constraints/${top_module}_$mode.sdc
} else {
  set name partition_${mode}_$corner
  set sdc constraints/${partition_module}_$mode.sdc
}
set report $out/$name.rpt
set result $out/$name.result
file mkdir $out
file delete -force $report $result

set failures {}
set started [clock seconds]

# Report lines and the verdict
proc note {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
  puts "flat: [expr {[clock seconds] - $::started}] s: [string trimleft $text "\n= "]"
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL: $reason"
}

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# Write the result line, and stop with the verdict
proc finish {{setup ""} {hold ""} {crossing_setup ""} {crossing_hold ""} {inside_hold ""} {own_hold ""}} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set seconds [expr {[clock seconds] - $::started}]
  set handle [open $::result w]
  puts $handle [join [list $::mode $::corner $verdict $setup $hold $crossing_setup $crossing_hold \
    $inside_hold $own_hold $seconds [join $::failures "; "]] \t]
  close $handle
  note "$::scope $::mode $::corner: $verdict in $seconds s"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc stop {reason} {
  fail $reason
  finish
}

# Capture what a command prints, warnings included
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "Error: $message\n"
  }
  return $text
}

proc warning_lines {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

note "$scope $mode $corner, $clocks clocks, $::env(FLAT_THREADS) threads"

# Check the inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set inputs [list $partition_netlist $partition_spef $sdc]
if {$scope eq "block"} {
  lappend inputs $top_netlist $top_spef $::env(FLAT_PARTITION_FIGURE)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "missing file $path"
  }
}

# Check that each SPEF is of its own block
proc spef_design {path} {
  set handle [open $path]
  set head [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)} $head -> design]} {
    return ""
  }
  return $design
}
set spefs [list $partition_spef $partition_module]
if {$scope eq "block"} {
  lappend spefs $top_spef $top_module
}
foreach {path module} $spefs {
  set design [spef_design $path]
  if {$design ne $module} {
    fail "SPEF $path is of '$design', not $module"
  }
}

# Read the corner's Liberty
# An ICG whose enable is held at 1 by case analysis passes no rising edge in
# OpenSTA, because the condition on its falling arc also disables the default
# arc. The sequential views are therefore read from copies without that condition.
source flow/lib/platform.tcl
proc clock_gate_view {path} {
  if {![file readable $path]} {
    stop "missing file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $::out/liberty/[file tail $path]
  file mkdir [file dirname $copy]
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt $vt_list {
  lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${process}_nldm_211120.lib.gz]]
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend libraries [clock_gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}
lappend libraries $lib_dir/fakeram_256x64.lib
foreach path $libraries {
  if {![file readable $path]} {
    stop "missing file $path"
  }
  read_liberty $path
}

# Link the netlists
if {$scope eq "block"} {
  read_verilog $top_netlist
  read_verilog $partition_netlist
  set text [captured {link_design $top_module}]
} else {
  read_verilog $partition_netlist
  set text [captured {link_design $partition_module}]
}
if {[regexp -line {^Error.*} $text line]} {
  stop "link: $line"
}
foreach line [warning_lines $text] {
  if {![regexp {module \S+ not found} $line]} {
    fail "link: $line"
  }
}
note "linked [llength [get_cells -hierarchical *]] leaf instances"

# Check that every instance is linked
# A cell with no Liberty view is allowed only when none of its pins is
# connected, as with the tap cells, which the netlists keep.
set modules {}
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $text] {
  lappend modules $module
}
set physical 0
foreach module [lsort -unique $modules] {
  foreach cell [get_cells -hierarchical -filter "ref_name == $module" *] {
    set connected 0
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_nets -quiet -of_objects $pin] ne ""} {
        set connected 1
      }
    }
    if {$connected} {
      fail "unlinked instance [get_full_name $cell] of $module"
    } else {
      incr physical
    }
  }
}
note "$physical instances without a Liberty view and without connections (physical cells)"

# Check the six copies of the partition
if {$scope eq "block"} {
  foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      stop "partition instance $instance is missing from $top_netlist"
    }
    if {[get_property $cell ref_name] ne $partition_module || ![get_property $cell is_hierarchical]} {
      stop "partition instance $instance is not linked to the netlist of $partition_module"
    }
  }
  set copies [llength [get_cells -quiet -filter "ref_name == $partition_module" *]]
  if {$copies != [llength $partitions]} {
    fail "the top holds $copies instances of $partition_module, not [llength $partitions]"
  }
}

# Read the parasitics, each copy of the partition under its own instance
if {$scope eq "block"} {
  set text [captured {read_spef $top_spef}]
  foreach instance $partitions {
    append text [captured {read_spef -path $instance $partition_spef}]
  }
} else {
  set text [captured {read_spef $partition_spef}]
}
set lines [warning_lines $text]
if {[llength $lines]} {
  fail "read_spef gave [llength $lines] warnings or errors, the first: [lindex $lines 0]"
  note [join [lrange $lines 0 19] \n]
}

# Check that every net with a load is annotated
# A driver with no load, such as a tie cell left by scan insertion, has no
# wire to extract and does not count.
set text [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set unannotated {}
set partial {}
set loadless 0
foreach line [split $text \n] {
  if {[regexp {Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)} $line -> pin_name] && $section ne ""} {
    lappend $section $pin_name
  }
}
foreach pin_name $unannotated {
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $pin_name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    fail "unannotated net [get_full_name $net], driven by $pin_name"
  } else {
    incr loadless
  }
}
foreach pin_name $partial {
  fail "partially annotated net at $pin_name"
}
note "[expr {[llength $unannotated] - $loadless}] unannotated nets with a load,\
  [llength $partial] partially annotated, $loadless drivers without a load"

# Read the mode's constraints
# The SDC places the port budgets at the mean clock arrival, which it
# measures only once the tree is built.
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}

# Stop the clocks at each partition's clock input while the SDC is read
# Sign-off times the top with the partitions as macros, so the mean arrival
# that places the port budgets is taken over the top's own registers. With
# the first clock cell of every partition disabled, the partitions' registers
# have no clock arrival and the SDC finds the same mean and reference pin.
set entries {}
if {$scope eq "block"} {
  foreach instance $partitions {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/$partition_clock] -filter "direction == input"]
    if {![llength $loads]} {
      stop "no clock load inside $instance on $partition_clock"
    }
    lappend entries {*}$loads
  }
  set_disable_timing $entries
}
set text [captured {read_sdc $sdc}]
puts -nonewline $text
if {[regexp -line {^Error.*} $text line]} {
  stop "$sdc: $line"
}

# Note the reference pins and mean arrivals, then let the clocks into the partitions
if {[llength $entries]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    note "port budgets on $clock count from $pin, mean arrival of the top's registers [format %.1f [mean_clock_arrival $clock]] ps"
    if {[lsearch -exact $partitions [lindex [split $pin /] 0]] >= 0} {
      fail "port budgets on $clock count from $pin, inside a partition"
    }
  }
  unset_disable_timing $entries
}
set misses [lsearch -all -inline -regexp [split $text \n] {not found|no valid objects|matches nothing|no objects}]
if {[llength $misses]} {
  fail "$sdc: [llength $misses] warnings of names that match nothing, the first: [lindex $misses 0]"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
note "constraints $sdc read, [llength [all_clocks]] clocks"

# Check that scan is held off in func mode
# The func constraints cut setup from scan_in because every scan enable pin
# is held at 0 there, so confirm that on this netlist.
if {$mode eq "func"} {
  set enables [get_pins -quiet -hierarchical */SE]
  set free {}
  foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      lappend free [get_full_name $pin]
    }
  }
  note "[llength $enables] scan enable pins, [llength $free] of them not held at 0"
  if {[llength $enables] == 0} {
    fail "no scan enable pins found"
  } elseif {[llength $free]} {
    fail "[llength $free] scan enable pins not held at 0 in func, the first: [lindex $free 0]"
  }
}

# Time the design
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
note "worst setup slack [slack_text $setup] ps (total [slack_text $setup_total] ps), worst hold slack [slack_text $hold] ps"
if {$scope eq "block" && $setup < 0} {
  fail "setup slack [slack_text $setup] ps"
}
if {$scope eq "block" && $hold < 0} {
  fail "hold slack [slack_text $hold] ps"
}

# Check pulse widths once the tree is built
# Before it, an unbuffered clock net has slews far outside the tables.
if {$clocks eq "propagated"} {
  set text [captured {report_check_types -min_pulse_width -violators}]
  if {$scope eq "block" && [string match *VIOLATED* $text]} {
    fail "pulse width violated"
  }
  set handle [open $report a]
  puts $handle $text
  close $handle
}

# Worst paths overall
note "\n== Worst setup and hold paths"
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report

# Find the worst slack of the paths that the arguments select
proc worst_path_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$scope eq "partition"} {
  # Record the partition's own hold figure between its registers and memories
  set registers [all_registers -cells]
  set own_hold [worst_path_slack -path_delay min -from $registers -to $registers]
  note "\n== Hold between the partition's own registers: [slack_text $own_hold] ps"
  report_checks -path_delay min -from $registers -to $registers -fields {slew capacitance} -digits 1 >> $report
  set handle [open $out/$name.hold w]
  puts $handle [slack_text $own_hold]
  close $handle
  finish [slack_text $setup] [slack_text $hold] "" "" "" [slack_text $own_hold]
}

# Paths across the partition boundaries
set boundary_in [get_pins -filter "direction == input" -of_objects [get_cells $partitions]]
set boundary_out [get_pins -filter "direction == output" -of_objects [get_cells $partitions]]
set crossing_setup ""
set crossing_hold ""
foreach {label pins} [list "into a partition" $boundary_in "out of a partition" $boundary_out] {
  set worst_setup [worst_path_slack -path_delay max -through $pins]
  set worst_hold [worst_path_slack -path_delay min -through $pins]
  foreach {variable value} [list crossing_setup $worst_setup crossing_hold $worst_hold] {
    if {$value ne "" && ([set $variable] eq "" || $value < [set $variable])} {
      set $variable $value
    }
  }
  note "\n== Paths $label: worst setup [slack_text $worst_setup] ps, worst hold [slack_text $worst_hold] ps"
  foreach delay {max min} {
    report_checks -path_delay $delay -through $pins -group_path_count 20 -endpoint_path_count 1 \
      -sort_by_slack -format end >> $report
    report_checks -path_delay $delay -through $pins -group_path_count 2 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew capacitance} -digits 1 >> $report
  }
}

# Hold inside each partition, against the partition's own figure
set handle [open $::env(FLAT_PARTITION_FIGURE)]
set own_hold [string trim [read $handle]]
close $handle
set inside_hold ""
set worst_instance ""
foreach instance $partitions {
  set inside($instance) {}
}
foreach cell [all_registers -cells] {
  set instance [lindex [split [get_full_name $cell] /] 0]
  if {[info exists inside($instance)]} {
    lappend inside($instance) $cell
  }
}
note "\n== Hold inside each partition, against its own figure of $own_hold ps"
foreach instance $partitions {
  set slack [worst_path_slack -path_delay min -from $inside($instance) -to $inside($instance)]
  set difference none
  if {$slack ne "" && [string is double -strict $own_hold]} {
    set difference [format %+.1f [expr {round(10 * ($slack - $own_hold)) / 10.0}]]
  }
  note "$instance: [slack_text $slack] ps, $difference ps from the partition's own"
  if {$slack eq ""} {
    fail "no hold path timed inside $instance"
  }
  if {$slack ne "" && ($inside_hold eq "" || $slack < $inside_hold)} {
    set inside_hold $slack
    set worst_instance $instance
  }
}
if {$worst_instance ne ""} {
  report_checks -path_delay min -from $inside($worst_instance) -to $inside($worst_instance) \
    -fields {slew capacitance} -digits 1 >> $report
}

finish [slack_text $setup] [slack_text $hold] [slack_text $crossing_setup] [slack_text $crossing_hold] \
  [slack_text $inside_hold] $own_hold

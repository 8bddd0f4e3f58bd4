#!/usr/bin/env tclsh
# Scan chain lengths and shift edge share

set target_script scan
source [file join [file dirname [info script]] verdict.tcl]
set target_run scan
set partition_map doc/scan_chains_zfe_partition.tsv
set top_map doc/scan_chains_zfe.tsv
if {[llength $argv] == 2} {
  lassign $argv partition_map top_map
} elseif {[llength $argv] != 0} {
  cannot_run scan_chains - - "usage: scan.tcl [PARTITION_MAP TOP_MAP]"
}

# Read a chain map: comment lines, a header, then one chain a row
proc read_map {path} {
  if {![file exists $path]} {
    cannot_run scan_chains - $path "no chain map $path"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set header {}
  set chains {}
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      foreach column {chain group length} {
        if {$column ni $header} {
          cannot_run scan_chains - $path "$path has no column $column"
        }
      }
      continue
    }
    if {[llength $fields] != [llength $header]} {
      cannot_run scan_chains - $path "$path line $number has [llength $fields] fields, the header [llength $header]"
    }
    set chain {}
    foreach column $header field $fields {
      dict set chain $column $field
    }
    if {![string is integer -strict [dict get $chain length]] || [dict get $chain length] <= 0} {
      cannot_run scan_chains - $path "$path line $number has length '[dict get $chain length]'"
    }
    lappend chains $chain
  }
  if {[llength $chains] == 0} {
    cannot_run scan_chains - $path "$path lists no chain"
  }
  puts "scan: read [llength $chains] chains from $path"
  return $chains
}

set partition_chains [read_map $partition_map]
set top_chains [read_map $top_map]
set sources "$partition_map $top_map"

# Check lengths over both levels
set lengths [lmap chain [concat $partition_chains $top_chains] {dict get $chain length}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts "scan: chains of $shortest to $longest flops over both levels"
judge longest_chain_flops $longest 250 [expr {$longest <= 250}] $sources
judge chain_spread_pct [format %.1f $spread] 10 [expr {$spread <= 10.0}] $sources

# Sum the flops of each phase group over the whole block, as the top map lists every chain
set partition_flops [tcl::mathop::+ {*}[lmap chain $partition_chains {dict get $chain length}]]
set block_flops 0
set group_flops {}
foreach chain $top_chains {
  dict incr group_flops [dict get $chain group] [dict get $chain length]
  incr block_flops [dict get $chain length]
}
puts "scan: $block_flops flops on the top's chains, $partition_flops in one partition"
if {$block_flops < 6 * $partition_flops} {
  cannot_run shift_edge_share_pct 40 $top_map "$top_map holds fewer flops than the six partitions"
}
set widest_group ""
set widest_share 0.0
foreach group [lsort [dict keys $group_flops]] {
  set share [expr {100.0 * [dict get $group_flops $group] / $block_flops}]
  puts [format "scan: group %s clocks %d flops, %.1f%%" $group [dict get $group_flops $group] $share]
  if {$share > $widest_share} {
    set widest_group $group
    set widest_share $share
  }
}
judge shift_edge_share_pct [format %.1f $widest_share] 40 [expr {$widest_share <= 40.0}] $top_map
finish

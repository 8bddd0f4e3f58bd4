# Hold buffers off the paths that miss setup, on the routed top
# Runs after the ECO's route, in two sessions of one corner each, since with
# both corners loaded the fast corner borrows slow delays. STEP=list, at the
# slow corner, extracts the routed database and lists the hold repair's
# buffers on every path within the setup margin. STEP=remove, at the fast
# corner, takes off each listed buffer whose output keeps its hold slack
# less the buffer's delay above the hold margin and the guard below, and
# routes the merged nets again.
#
# On run t8 the worst path, det_tready to det_tdata[17]_reg, ran through five
# hold buffers (200 ps at SS) and missed setup by 160.3 ps, while the worst
# hold slack through each of those buffers' outputs read 79 to 118 ps at FF.
# Four of them came from the ECO's own hold repair, which then read the
# constraints before the parasitics and so took a later register as the mean
# clock arrival. On run t9, with the order mended, the step listed 3 buffers
# and took none off.
source flow/$::env(DESIGN)/setup.tcl
set step $::env(STEP)
set dir [stage_dir eco]
file mkdir $dir/reports
set corner [expr {$step eq "list" ? "slow" : "fast"}]
open_stage eco $corner
set ::clock_tree_built 1

# Hold slack, in ps at FF, kept above the hold margin for the change of the
# merged net's wire once it is routed again. Until then the merged net's
# parasitics lack the removed net's wire and pins, which reads less delay and
# so less hold slack than the routed net will have.
set guard 10
# The hold repair's buffers, by the names that it gives them
set pattern {^hold[0-9]+$}

if {$step eq "list"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $dir/eco_unbuffer.spef
  # The extraction does not annotate the timer; the written parasitics do
  read_spef $dir/eco_unbuffer.spef
  # The port budgets count from the registers' mean clock arrival, which the
  # constraints measure when they are read: after the parasitics, as in
  # sign-off
  read_flow_constraints
  set_propagated_clock [all_clocks]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin]
  set found [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {![regexp {^([^/]+)/Y$} $name -> inst] || ![regexp $pattern $inst]} {
        continue
      }
      if {![dict exists $found $inst] || [dict get $found $inst] > $slack} {
        dict set found $inst $slack
      }
    }
  }
  set handle [open $dir/eco_unbuffer.txt w]
  foreach item [lsort -real -index 1 [lmap {inst slack} $found {list $inst $slack}]] {
    puts $handle $item
  }
  close $handle
  puts "eco: [llength $paths] endpoints within $setup_margin ps of setup at SS, through [dict size $found] hold buffers"
  exit
}

# STEP=remove, at FF
read_spef $dir/eco_unbuffer.spef
read_flow_constraints
set_propagated_clock [all_clocks]
set handle [open $dir/eco_unbuffer.txt]
set listed [split [string trim [read $handle]] \n]
close $handle
puts "eco: [llength $listed] hold buffers listed on paths that miss setup"
if {[llength $listed] == 0} {
  exit
}
set block [ord::get_db_block]
# The incremental global route stops on a merged net (GRT-0703: no segment
# connects to the pin position), so the merged net is routed within the union
# of its parts' guides, which the buffer joined: per removed buffer, the pins
# of its nets by name and their guides
set parts {}
set removed 0
set kept 0
foreach item $listed {
  lassign $item name setup
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set output [get_pins $name/Y]
  set hold [get_property $output slack_min]
  set delay 0.0
  foreach property {delay_max_rise delay_max_fall} {
    foreach value [get_property [get_timing_edges -from [get_pins $name/A] -to $output] $property] {
      set delay [expr {max($delay, $value)}]
    }
  }
  if {$hold eq "" || $hold - $delay < $hold_margin + $guard} {
    incr kept
    continue
  }
  set pins {}
  set guides {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend pins [list [[$other getInst] getName] [[$other getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list "" [$bterm getName]]
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isConnectedToTerm]]
    }
  }
  lappend parts [list $pins $guides]
  remove_buffers [get_cells $name]
  incr removed
  puts [format "eco: %s off, setup %.1f ps at SS, hold %.1f ps less %.1f ps at FF" $name $setup $hold $delay]
}
puts "eco: $removed hold buffers taken off, $kept kept for hold"
if {$removed == 0} {
  exit
}
report_worst_slack -min

# Each merged net, found through the pins of its parts, gets the union of
# their guides and loses its wire
proc pin_net {block item} {
  lassign $item inst_name term_name
  if {$inst_name eq ""} {
    return [[$block findBTerm $term_name] getNet]
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [[$inst findITerm $term_name] getNet]
}
set merged [dict create]
foreach part $parts {
  lassign $part pins guides
  foreach item $pins {
    set net [pin_net $block $item]
    if {$net ne "NULL"} {
      break
    }
  }
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  dict lappend merged [$net getName] {*}$guides
}
set tech [[ord::get_db] getTech]
dict for {name guides} $merged {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  foreach guide [lsort -unique $guides] {
    lassign $guide layer via box term
    set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
    set made [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect {*}$box] 0]
    if {$term} {
      $made setIsConnectedToTerm 1
    }
  }
}
puts "eco: [dict size $merged] merged nets to route within their parts' guides"
if {[catch {route_detailed $dir/reports/eco_unbuffer_drc.rpt} message]} {
  puts "eco: the route stopped, the database with the buffers stays: [lindex [split $message \n] 0]"
  exit
}
check_placement -verbose
save_stage eco

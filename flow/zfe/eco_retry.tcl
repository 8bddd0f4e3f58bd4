# Second route of the ECO's repairs
# Runs in a session of its own on the repaired database that eco_route.tcl,
# or with RETRY=slew eco_slew.tcl and with RETRY=detour eco_detour.tcl, kept
# when the router stopped. The wires of the touched nets and of the nets
# whose pins had no access point are taken off, and the router runs again.
source flow/$::env(DESIGN)/setup.tcl
source flow/zfe/eco_lib.tcl
set dir [stage_dir eco]
file mkdir $dir/reports
set retry [expr {[info exists ::env(RETRY)] ? $::env(RETRY) : ""}]
set suffix [expr {$retry eq "" ? "" : "_$retry"}]
if {![file exists $dir/retry$suffix.odb]} {
  puts "eco: no second route needed"
  exit
}
define_corners slow fast
foreach corner {slow fast} {
  read_platform_libs $corner [list -corner $corner]
  foreach lib [block_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $dir/retry$suffix.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the wires off the listed nets
set block [ord::get_db_block]
set handle [open $dir/retry${suffix}_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared of [llength $names] nets taken off for the second route"

# Where the router stops again on pins without access point, or ends with
# more markers than detailed route left, the nets of those pins and markers
# join the list and the repaired database stays for the next retry, which
# the Makefile runs up to three times; with no new net to add, the repaired
# database is given up. In run t12 the second route stopped on g_column[2]'s
# g_slot[1].stored[35]_reg/SE, a pin that the first route had not named, and
# the ECO went on without its hold and clock slew repairs. In run t13 (at 6
# threads) the second route left 3 markers at the detection FIFO's fence
# corner, against detailed route's 2 there, and the ECO went on without its
# hold buffers and clock repairs, since the markers' nets were not listed.
proc route_stopped {message kept report} {
  global dir suffix names
  set more {}
  # The report is read only when the route ended with too many markers; on a
  # stop it may be an older route's
  set marked {}
  if {[regexp {route left \d+ markers} $message]} {
    set marked [marker_nets $report]
  }
  foreach name [concat [pins_without_access $message] $marked] {
    if {[lsearch -exact $names $name] < 0 && [lsearch -exact $more $name] < 0} {
      lappend more $name
    }
  }
  if {[llength $more] > 0} {
    set handle [open $dir/retry${suffix}_nets.txt a]
    puts $handle [join $more \n]
    close $handle
    puts "eco: second route stopped with [llength $more] more nets of pins without access point or of markers, listed for the next retry; $kept stays for now: [lindex [split $message \n] 0]"
  } else {
    file delete $dir/retry$suffix.odb
    puts "eco: second route stopped, $kept stays: [lindex [split $message \n] 0]"
  }
  exit
}

# The slew repairs keep their nets' guides, with guides added at the moved
# pins (eco_slew.tcl), and the moved repeaters' nets have guides along their
# straight ways (eco_detour.tcl); both are routed within them
if {$retry in {slew detour}} {
  if {[catch {route_detailed $dir/reports/eco_retry${suffix}_drc.rpt} message]} {
    route_stopped $message "the database without the $retry repairs" $dir/reports/eco_retry${suffix}_drc.rpt
  }
  report_stage eco
  report_clock_tree eco
  save_stage eco
  file delete $dir/retry$suffix.odb
  exit
}

# The database keeps the guides of the last whole global route, not those of
# the ECO's incremental one, and the router keeps to a net's guides. On run
# t8 the second route thus joined the repaired nets along their old guides
# (net7891: guides from x 12 to 154 um for pins between 94 and 129 um, 114 fF
# and 1,738 ps at SS). The listed nets are therefore routed globally again
# first: each is marked changed by taking one pin off and putting it back.
global_route -start_incremental
set marked 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    continue
  }

  # Lift a held net's dont_touch for the moment: the scan port spans are held
  # from repair, and run t11's retry stopped on one (ODB-0372)
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $held
  incr marked
}
global_route -end_incremental -congestion_report_file $dir/reports/congestion_retry.rpt
puts "eco: $marked nets routed globally again for the second route"

# The incremental global route keeps to free capacity, and the central
# channel has none left, so a new net that crosses it can be sent around
# through the outer channels (run t8: 31 nets, up to 239 um beyond their
# pins' box, from the ECO's repair_design, which eco_route.tcl therefore no
# longer runs). Such nets are listed: a net whose guides' box exceeds its
# pins' box by more than detour_limit (um of half perimeter).
set detour_limit 20.0
proc points_box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set dbu [$block getDbUnitsPerMicron]
set detoured 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getGuides]] == 0} {
    continue
  }
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $pins] < 2} {
    continue
  }
  set corners {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend corners [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]
  }
  set excess [expr {([points_box $corners] - [points_box $pins]) / double($dbu)}]
  if {$excess > $detour_limit} {
    puts [format "eco: %s guides %.1f um beyond its pins' box" $name $excess]
    incr detoured
  }
}
puts "eco: $detoured nets with guides more than $detour_limit um beyond their pins' box"

# Keep the swapped database where the router stops again
if {[catch {route_detailed $dir/reports/eco_retry_drc.rpt} message]} {
  route_stopped $message "the swapped database" $dir/reports/eco_retry_drc.rpt
}
report_stage eco
report_clock_tree eco
save_stage eco
file delete $dir/retry$suffix.odb

# Detailed route of an ECO

# Detailed route of the nets without wires. The router can stop on a pin
# that it finds no access point for (DRT-1231, run t6: a scan enable pin
# beside new hold buffers), and a second detailed_route in the same session
# then kept all 6,176 markers of its first pass through every iteration (a
# trial on a copy of run t6's ECO database). The route therefore counts only
# when it ends with no more markers than detailed route had left. The error
# carries the router's output, so that the caller can find the pins.
proc route_detailed {report} {
  set handle [open [stage_dir droute]/reports/route_drc.rpt]
  set before [regexp -all {violation type:} [read $handle]]
  close $handle
  set iterations 64
  if {[info exists ::droute_iterations]} {
    set iterations $::droute_iterations
  }
  utl::redirectStringBegin
  set failed [catch {
    detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  } message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "$message\n$text"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {[llength $counts] == 0} {
    error "no marker count in the detailed route's output"
  }
  set after [lindex $counts end]
  if {$after > $before} {
    error "the ECO's route left $after markers, detailed route $before"
  }
  puts "eco: the ECO's route left $after markers, detailed route $before"
}

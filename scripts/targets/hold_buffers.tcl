# Hold buffer area

set target_script hold_buffers
source [file join [file dirname [info script]] verdict.tcl]
set database [open_level zfe_partition place]
read_db $database
apply_case

# Sum the area of every cell and of the buffers added for hold
# repair_timing -hold names its buffers hold<N>, and the top's ECO names the
# delay buffers that it puts ahead of data pins eco_delay_<N> and
# eco_delay_shift_<N>. Later resizing keeps the names.
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
set delay_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^hold\d+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_buffers
  } elseif {[regexp {^eco_delay(_shift)?_\d+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr delay_buffers
  }
}
if {$cell_area == 0.0} {
  cannot_run $design/hold_buffer_area_pct 8 $database "no standard cells in $database"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts "hold_buffers: $design at $stage has $hold_buffers hold repair buffers and $delay_buffers ECO delay buffers, [format %.1f $hold_area] um2 in [format %.1f $cell_area] um2 of cells"
judge $design/hold_buffer_area_pct [format %.2f $share] 8 [expr {$share <= 8.0}] $database
finish

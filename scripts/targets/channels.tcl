# Top channel widths

set target_script channels
source [file join [file dirname [info script]] verdict.tcl]
set database [open_level zfe place]
read_db $database
apply_case

# Find the six partitions
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "zfe_partition" ? $inst : [continue]}
}]
if {[llength $partitions] != 6} {
  cannot_run $design/channel_width_um 12 $database "[llength $partitions] partitions in $database, expected 6"
}

# Sort the partitions into the rows of their south edges
set rows {}
foreach inst $partitions {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {[dict size $rows] != 2} {
  cannot_run $design/channel_width_um 12 $database "partitions in [dict size $rows] rows, expected 2"
}
set south_row [dict get $rows [lindex [lsort -integer [dict keys $rows]] 0]]
set north_row [dict get $rows [lindex [lsort -integer [dict keys $rows]] 1]]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc west_to_east {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

# Measure the channels along each row, from the west edge to the east edge
set widths {}
foreach row_name {south north} row [list $south_row $north_row] {
  set previous [$die xMin]
  set column 0
  foreach inst [west_to_east $row] {
    set box [$inst getBBox]
    set channel [expr {$column == 0 ? "west" : "column[expr {$column - 1}]_$column"}]
    lappend widths ${channel}_$row_name [um [expr {[$box xMin] - $previous}]] 12
    set previous [$box xMax]
    incr column
  }
  lappend widths east_$row_name [um [expr {[$die xMax] - $previous}]] 12
}

# Measure the central channel and the north and south edges in each column
foreach south [west_to_east $south_row] north [west_to_east $north_row] column {0 1 2} {
  set south_box [$south getBBox]
  set north_box [$north getBBox]
  lappend widths south_column$column [um [expr {[$south_box yMin] - [$die yMin]}]] 6
  lappend widths central_column$column [um [expr {[$north_box yMin] - [$south_box yMax]}]] 12
  lappend widths north_column$column [um [expr {[$die yMax] - [$north_box yMax]}]] 6
}

# Judge the widest channel of each limit, and the narrowest, which an overlap makes negative
set widest {12 0.0 6 0.0}
set narrowest Inf
foreach {channel width limit} $widths {
  puts [format "channels: %s %.3f um, limit %s um" $channel $width $limit]
  dict set widest $limit [expr {max([dict get $widest $limit], $width)}]
  set narrowest [expr {min($narrowest, $width)}]
}
judge $design/widest_channel_um [format %.3f [dict get $widest 12]] 12 [expr {[dict get $widest 12] <= 12.0 + 1e-6}] $database
judge $design/widest_north_south_channel_um [format %.3f [dict get $widest 6]] 6 [expr {[dict get $widest 6] <= 6.0 + 1e-6}] $database
judge $design/narrowest_channel_um [format %.3f $narrowest] "above 0" [expr {$narrowest > 0.0}] $database
finish

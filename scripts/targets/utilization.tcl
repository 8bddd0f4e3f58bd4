# Partition starting utilization

set target_script utilization
source [file join [file dirname [info script]] verdict.tcl]
set database [open_level zfe_partition place]
read_db $database
apply_case

# Sum standard cells, taps and SRAMs over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area == 0.0} {
  cannot_run $design/utilization_pct "53 +- 1.5" $database "no core area in $database"
}

# Allow the floorplan check's 1.5 points around the planned 53%
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %s at %s has %.1f um2 of cells and %.1f um2 of SRAMs in %.1f um2 of core" \
  $design $stage $cell_area $macro_area $core_area]
judge $design/utilization_pct [format %.2f $utilization] "53 +- 1.5" [expr {abs($utilization - 53.0) <= 1.5}] $database
finish

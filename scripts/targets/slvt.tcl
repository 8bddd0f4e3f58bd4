# SLVT share of cells

set target_script slvt
source [file join [file dirname [info script]] verdict.tcl]
set database [open_level zfe_partition place]
read_db $database
apply_case

# Count cells by threshold voltage
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  cannot_run $design/slvt_share_pct 35 $database "no standard cells in $database"
}

set share [expr {100.0 * $slvt_cells / $cells}]
puts "slvt: $design at $stage has $slvt_cells SLVT cells of $cells"
judge $design/slvt_share_pct [format %.2f $share] 35 [expr {$share <= 35.0}] $database
finish

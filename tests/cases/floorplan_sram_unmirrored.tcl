# Unmirrored SRAM and a cell in a halo
# check_floorplan must fail on this partition: the west SRAM of the first pair
# turns its pins away from the pin channel, and a cell moves into its halo.
set sram [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}
}]] 0]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM
set box [$sram getBBox]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    break
  }
}
puts "case: [$sram getName] set to R0, one flop moved into its halo"

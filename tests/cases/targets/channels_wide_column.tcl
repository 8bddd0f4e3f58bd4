# Wide channel between columns
# The channel target must fail here: the partition at the south-east corner moves 3 um east.
set partitions [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "zfe_partition" ? $inst : [continue]}
}]
set corner [lindex [lsort -command {apply {{a b} {
  expr {[[$b getBBox] xMin] - [[$b getBBox] yMin] - [[$a getBBox] xMin] + [[$a getBBox] yMin]}
}}} $partitions] 0]
set shift [expr {3 * [[ord::get_db] getDbuPerMicron]}]
lassign [$corner getLocation] x y
$corner setPlacementStatus PLACED
$corner setLocation [expr {$x + $shift}] $y
puts "case: [$corner getName] moved 3 um east"

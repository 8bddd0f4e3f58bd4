# ECO delay buffers over the limit
# The hold buffer target must fail here: buffers named as the top's ECO names
# its delay buffers are added until they take a tenth of the cell area.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set count [expr {int(0.1 * $area / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  if {$index % 2} {
    odb::dbInst_create $block $buffer eco_delay_shift_[expr {900000 + $index}]
  } else {
    odb::dbInst_create $block $buffer eco_delay_[expr {900000 + $index}]
  }
}
puts "case: $count ECO delay buffers added"

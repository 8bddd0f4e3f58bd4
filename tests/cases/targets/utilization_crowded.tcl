# Crowded partition
# The utilization target must fail here: buffers worth a tenth of the core are added.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr {int(0.1 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer crowd_$index
}
puts "case: $count buffers added"

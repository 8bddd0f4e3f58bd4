# Hold buffers over the limit
# The hold buffer target must fail here: buffers named as hold repair names
# them are added until they take a tenth of the cell area. A case that sets
# buffer_names first adds buffers of those names in turn.
if {![info exists buffer_names]} {
  set buffer_names {hold}
}
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set count [expr {int(0.1 * $area / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
  set prefix [lindex $buffer_names [expr {$index % [llength $buffer_names]}]]
  odb::dbInst_create $block $buffer $prefix[expr {900000 + $index}]
}
puts "case: $count buffers named $buffer_names<N> added"

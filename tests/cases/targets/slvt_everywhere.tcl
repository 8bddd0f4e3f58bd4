# SLVT everywhere
# The SLVT target must fail here: every LVT and RVT cell becomes its SLVT twin.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $name _SL twin] && [$db findMaster $twin] ne "NULL"} {
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT"

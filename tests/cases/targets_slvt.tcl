# every bank cell that has an SLVT twin takes it
read_db build/corsica_bank/4_cts.odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells to SLVT"
write_db build/tests/targets_slvt.odb

# the westernmost macro loses its mirror
read_db build/corsica_bank/3_1_global_place.odb
set block [ord::get_db_block]
set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
    set west $inst
  }
}
$west setPlacementStatus PLACED
$west setOrient R0
$west setPlacementStatus LOCKED
write_db build/tests/upright_macro.odb

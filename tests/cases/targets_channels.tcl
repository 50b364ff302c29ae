# the allocator 5 um further south, which widens its channel to the north banks
read_db build/corsica_pb/2_floorplan.odb
set block [ord::get_db_block]
set alloc [$block findInst u_alloc]
lassign [$alloc getLocation] x y
$alloc setPlacementStatus PLACED
$alloc setLocation $x [expr {$y - 5 * [$block getDbUnitsPerMicron]}]
$alloc setPlacementStatus FIRM
write_db build/tests/targets_channels.odb

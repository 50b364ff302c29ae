# the allocator's floorplan with 2,000 um2 more cells
read_db build/corsica_alloc/2_floorplan.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
for {set index 0} {$index < int(2000 / $area)} {incr index} {
  odb::dbInst_create $block $master extra_$index
}
write_db build/tests/targets_utilization.odb

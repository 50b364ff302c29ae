# the allocator with 5,000 more hold buffers, named as repair_timing names them
read_db build/corsica_alloc/4_cts.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 5000} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
write_db build/tests/targets_hold_buffers.odb

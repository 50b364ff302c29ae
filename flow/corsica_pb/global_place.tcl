source flow/common/open.tcl
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/2_floorplan.odb
read_constraints
set_layers
set_dont_use $dont_use_repair

# High-fanout nets (scan_en, the synchronized resets) otherwise become long
# chains of slew repeaters instead of trees.
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]
source flow/$level/regions.tcl

global_placement -density $place_density -timing_driven -routability_driven

# The regions act as guides: they are dropped once the registers stand in
# their boxes, so that legalization and repair may put other cells there.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

write_db $build_dir/3_1_global_place.odb
finish_stage global_place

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

# With the registers held in their boxes the first overflow is already low,
# so the timing-driven passes start later, on a placement that has spread.
# Started at once, the repeaters planned on the initial placement crashed
# the resizer (RSZ-2008).
global_placement -density $place_density -timing_driven -routability_driven \
  -timing_driven_net_reweight_overflow {40 20}

# The regions act as guides: they are dropped once the registers stand in
# their boxes, so that legalization and repair may put other cells there.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source flow/$level/scan_stitch.tcl

write_db $build_dir/3_1_global_place.odb
finish_stage global_place

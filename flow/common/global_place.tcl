source flow/common/open.tcl

read_db $build_dir/2_floorplan.odb
read_constraints
set_layers
set_dont_use $dont_use_repair
set_max_fanout $max_fanout [current_design]
set db [ord::get_db]
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/common/scan_stitch.tcl

# supplies of new cells
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/3_1_global_place.odb
finish_stage global_place

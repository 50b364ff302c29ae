source flow/common/open.tcl

read_db $build_dir/3_1_global_place.odb
read_constraints
set_layers
set_dont_use $dont_use_repair
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# port buffers
# A buffer at each pin takes the long wire off the modelled driver and load,
# where a level's paths cross it from edge to edge.
if {$buffer_ports} {
  buffer_ports -inputs -outputs
}

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# setup repair
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of new cells
global_connect

estimate_parasitics -placement

write_db $build_dir/3_place.odb
source flow/common/report.tcl
finish_stage place

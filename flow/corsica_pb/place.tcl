source flow/common/open.tcl
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/3_1_global_place.odb
read_constraints
set_layers
set_dont_use $dont_use_repair

# High-fanout nets (scan_en, the synchronized resets) otherwise become long
# chains of slew repeaters instead of trees.
set_max_fanout $max_fanout [current_design]

# electrical repair
# Legalization moves some cells far from where the repeaters were planned,
# so repair runs once more on the legal placement. Repeaters planned over a
# partition must reach the strip or the channel, up to 60 um away, beyond
# the legalizer's default reach.
set reach {1000 300}
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $reach
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $reach

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $reach
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_worst_slack -max
report_tns
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build_dir/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $build_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_electrical.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
finish_stage place

source flow/common/open.tcl
set abstract_stage built
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_layers
set block [ord::get_db_block]

# Detailed routing starts only from a global route without overflow.
set grt_log [read [open $build_dir/5_1_grt.log]]
if {![regexp {grt \S+: overflow (\d+)} $grt_log -> overflow] || $overflow != 0} {
  error "detailed route: the global route has overflow or no overflow figure"
}

detailed_route -output_drc $build_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

write_db $build_dir/5_2_route.odb
set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/5_2_route_drc.rpt]]]]
puts "route $design: $violations router violations"
finish_stage detail_route

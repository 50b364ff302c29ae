source flow/common/open.tcl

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

# The layers come from set_routing_layers in set_layers.
# ROUTE_ITERATIONS bounds the router's passes for a trial route, which then
# keeps its violations.
set route_options {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -verbose 1 {*}$route_options

write_db $build_dir/5_2_route.odb
set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/5_2_route_drc.rpt]]]]
puts "route $design: $violations router violations"
finish_stage detail_route

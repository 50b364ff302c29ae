source flow/common/open.tcl
set abstract_stage built
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_layers
set block [ord::get_db_block]

# Detailed routing starts only from a global route without overflow. A
# trial route (ROUTE_ITERATIONS, a bound on the router's passes) may start
# from one with overflow, and keeps its violations.
set grt_log [read [open $build_dir/5_1_grt.log]]
if {![regexp {grt \S+: overflow (\d+)} $grt_log -> overflow]} {
  error "detailed route: no overflow figure in the global route's log"
}
set route_options {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
  puts "detailed route: trial of $::env(ROUTE_ITERATIONS) passes on a global route with overflow $overflow"
} elseif {$overflow != 0} {
  error "detailed route: the global route has overflow $overflow"
}

detailed_route -output_drc $build_dir/5_2_route_drc.rpt -verbose 1 {*}$route_options

write_db $build_dir/5_2_route.odb
set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/5_2_route_drc.rpt]]]]
puts "route $design: $violations router violations"
finish_stage detail_route

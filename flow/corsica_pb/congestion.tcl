source flow/common/open.tcl
read_db $build_dir/3_place.odb
set_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global route estimate
# The route is kept only for its overflow and congestion map.
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build_dir/3_congestion.rpt -verbose
finish_stage congestion

source flow/common/open.tcl
read_db $build_dir/3_place.odb
set_layers

# layer adjustments
# M2 and M3 keep room for pin access in the strip, and M6 and M7 carry the
# nets across the allocator and the banks, so they are derated least.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10

# global route estimate
# The route is kept only for its overflow and congestion map. The overflow
# iterations are bounded, because the first route already shows where the
# demand lies and further rip-up does not converge.
set congestion_iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 3}]
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/3_congestion.rpt -verbose

finish_stage congestion

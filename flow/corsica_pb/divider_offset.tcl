# The mean register arrivals of clk and axi_clk at SS, in a session with
# the slow corner alone, for the tree stage's divider chain (cts.tcl).
set level corsica_pb
set build_dir build/$level
source flow/common/settings.tcl
source flow/$level/settings.tcl
set_thread_count 1
set corners slow
source $platform_dir/liberty_suppressions.tcl
define_corners slow
foreach lib $cell_libs(slow) {
  read_liberty -corner slow $lib
}
set abstract_stage built
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/4_cts_divider.odb
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "divider offset: clk %.1f axi_clk %.1f" [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]

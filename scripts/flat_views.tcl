source flow/common/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
if {$level eq "corsica_pb"} {
  source flow/$level/views.tcl
  read_partition_views
}
read_db $build_dir/$stage.odb
set_layers

# netlist and estimated parasitics
# Placement estimates stand in for extracted parasitics until the level is
# routed. Sign-off's own extraction is the final input.
set views build/flat
file mkdir $views
write_verilog $views/$level.v
# The command writes one file a corner, named LEVEL_CORNER.spef.
estimate_parasitics -placement -spef_file $views/$level.spef
puts "flat views of $design from $stage.odb in $views"

source flow/common/open.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# outline
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set db [ord::get_db]
set block [ord::get_db_block]

# ties
# Synthesis leaves one tie cell per constant, so each load gets its own.
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

source flow/common/scan_swap.tcl
source flow/$level/macros.tcl
source flow/$level/pins.tcl

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$level/grid.tcl

# area against the outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_box [$block getCoreArea]
set core_width [microns [$core_box dx]]
set core_height [microns [$core_box dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set needed_height [expr {($cell_area + $macro_area) / $target_utilization / $core_width + 2 * $core_margin}]
puts [format "floorplan %s: die %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $design [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "floorplan %s: %.0f%% needs %.2f x %.2f um at this width" \
  $design [expr {100 * $target_utilization}] [expr {$die_x1 - $die_x0}] $needed_height]

write_db $build_dir/2_floorplan.odb
finish_stage floorplan

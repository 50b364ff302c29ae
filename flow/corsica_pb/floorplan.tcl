source flow/common/open.tcl
source flow/$level/views.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $partition_lefs {
  read_lef $lef
}
read_partition_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# die
# The banks stand in two columns around the channel and in two rows around
# the strip, and their outline comes from the abstract.
set bank_master [$db findMaster corsica_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set die_width [expr {2 * $bank_width + $channel_width}]
set die_height [expr {2 * $bank_height + $strip_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_layers
puts [format "die %.3f x %.3f um, bank %.3f x %.3f um" $die_width $die_height $bank_width $bank_height]

# ties
# Synthesis leaves one tie cell per constant, so each load gets its own.
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

source flow/common/scan_swap.tcl
source flow/$level/partitions.tcl
source flow/$level/pins.tcl

# rows, taps and end caps
# Rows are cut away under every partition, leaving the strip and the channel.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 5
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/$level/pdn.tcl

write_db $build_dir/2_floorplan.odb
finish_stage floorplan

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
# the strip, which is the allocator with a channel row above and below.
set bank_master [$db findMaster corsica_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set alloc_master [$db findMaster corsica_alloc]
set alloc_width [microns [$alloc_master getWidth]]
set alloc_height [microns [$alloc_master getHeight]]
set strip_height [expr {$alloc_height + 2 * $channel_row_height}]
set die_width [expr {2 * $bank_width + $channel_width}]
set die_height [expr {2 * $bank_height + $strip_height}]

# The allocator must fit between the west and east banks' signal pin zones.
set pin_zone 0.0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
    continue
  }
  set pin_zone [expr {max($pin_zone, [microns [[$mterm getBBox] xMax]])}]
}
set zone_gap [expr {$die_width - 2 * $pin_zone}]
if {$alloc_width > $zone_gap} {
  error [format "corsica_alloc is %.1f um wide and the gap between the bank pin zones %.1f um" $alloc_width $zone_gap]
}
puts [format "strip %.3f um, bank pin zone %.3f um, gap %.3f um for the %.3f um allocator" \
  $strip_height $pin_zone $zone_gap $alloc_width]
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

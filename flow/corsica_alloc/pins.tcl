# pin groups
set loop_group {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend loop_group "read_set\[$bit\]"
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend loop_group "request\[$lane\]" "available\[$lane\]"
}
set write_group {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend write_group "write_valid\[$lane\]"
  for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} {
    lappend write_group "write_subbank\[$bit\]"
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
    lappend write_group "write_address\[$bit\]"
  }
}
set free_group {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend free_group "free_valid\[$lane\]"
  for {set bit [expr {12 * $lane}]} {$bit < 12 * ($lane + 1)} {incr bit} {
    lappend free_group "free_handle\[$bit\]"
  }
}
lappend free_group rst_n scan_en
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend free_group "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_group {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend east_group "free_error\[$lane\]"
  for {set bit [expr {11 * $lane}]} {$bit < 11 * ($lane + 1)} {incr bit} {
    lappend east_group "free_count\[$bit\]"
  }
}
set pin_count [llength [concat $loop_group $write_group $free_group $east_group]]
if {$pin_count + 1 != [llength [$block getBTerms]]} {
  error "pin groups name $pin_count of [llength [$block getBTerms]] pins besides clk"
}

# tracks
proc track_grid {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [$grid getGrid$axis]
  return [list [microns [lindex $tracks 0]] [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]]
}

lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign [track_grid $edge_pin_layer Y] origin pitch
set layer_width [microns [[[$db getTech] findLayer $edge_pin_layer] getWidth]]

proc place_column {pins x first_track step} {
  global edge_pin_layer origin pitch pin_depth layer_width
  set track $first_track
  foreach pin $pins {
    place_pin -pin_name $pin -layer $edge_pin_layer -location [list $x [expr {$origin + $track * $pitch}]] \
      -pin_size [list $pin_depth $layer_width]
    incr track $step
  }
}

# west edge
# The loop group is centered on the edge, the write commands stand north of
# it and the frees, reset and scan south of it.
set middle_track [expr {round((($die_y0 + $die_y1) / 2 - $origin) / $pitch)}]
set loop_first [expr {$middle_track - ([llength $loop_group] - 1) * $pin_pitch_tracks / 2}]
set loop_last [expr {$loop_first + ([llength $loop_group] - 1) * $pin_pitch_tracks}]
set west_x [expr {$die_x0 + $pin_depth / 2}]
place_column $loop_group $west_x $loop_first $pin_pitch_tracks
place_column $write_group $west_x [expr {$loop_last + $pin_pitch_tracks}] $pin_pitch_tracks
place_column $free_group $west_x [expr {$loop_first - $pin_pitch_tracks}] [expr {-$pin_pitch_tracks}]

# east edge
set east_first [expr {$middle_track - ([llength $east_group] - 1) * $pin_pitch_tracks / 2}]
place_column $east_group [expr {$die_x1 - $pin_depth / 2}] $east_first $pin_pitch_tracks

# clock at the middle of the north edge
lassign [track_grid $clock_pin_layer X] origin pitch
set x [expr {$origin + round((($die_x0 + $die_x1) / 2 - $origin) / $pitch) * $pitch}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $x [expr {$die_y1 - $pin_depth / 2}]] \
  -pin_size [list [microns [[[$db getTech] findLayer $clock_pin_layer] getWidth]] $pin_depth]

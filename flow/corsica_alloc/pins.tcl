# pins by edge
set west_pins {rst_n scan_en}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend west_pins "request\[$lane\]" "available\[$lane\]" "write_valid\[$lane\]"
  for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} {
    lappend west_pins "write_subbank\[$bit\]"
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
    lappend west_pins "write_address\[$bit\]"
  }
}
set east_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend east_pins "read_set\[$bit\]"
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend east_pins "free_valid\[$lane\]" "free_error\[$lane\]"
  for {set bit [expr {12 * $lane}]} {$bit < 12 * ($lane + 1)} {incr bit} {
    lappend east_pins "free_handle\[$bit\]"
  }
  for {set bit [expr {11 * $lane}]} {$bit < 11 * ($lane + 1)} {incr bit} {
    lappend east_pins "free_count\[$bit\]"
  }
}
if {[llength $west_pins] + [llength $east_pins] + 1 != [llength [$block getBTerms]]} {
  error "pin lists name [expr {[llength $west_pins] + [llength $east_pins]}] of [llength [$block getBTerms]] pins besides clk"
}

# tracks
proc track_grid {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [$grid getGrid$axis]
  return [list [microns [lindex $tracks 0]] [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]]
}

# west and east edges
# Each edge's pins are centered on it, a few M4 tracks apart.
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign [track_grid $edge_pin_layer Y] origin pitch
set layer_width [microns [[[$db getTech] findLayer $edge_pin_layer] getWidth]]
foreach {pins x} [list $west_pins [expr {$die_x0 + $pin_depth / 2}] $east_pins [expr {$die_x1 - $pin_depth / 2}]] {
  set step [expr {$pin_pitch_tracks * $pitch}]
  set first [expr {round(((($die_y0 + $die_y1) - ([llength $pins] - 1) * $step) / 2 - $origin) / $pitch)}]
  set index 0
  foreach pin $pins {
    set y [expr {$origin + ($first + $index * $pin_pitch_tracks) * $pitch}]
    place_pin -pin_name $pin -layer $edge_pin_layer -location [list $x $y] -pin_size [list $pin_depth $layer_width]
    incr index
  }
}

# clock at the middle of the north edge
lassign [track_grid $clock_pin_layer X] origin pitch
set x [expr {$origin + round((($die_x0 + $die_x1) / 2 - $origin) / $pitch) * $pitch}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $x [expr {$die_y1 - $pin_depth / 2}]] \
  -pin_size [list [microns [[[$db getTech] findLayer $clock_pin_layer] getWidth]] $pin_depth]

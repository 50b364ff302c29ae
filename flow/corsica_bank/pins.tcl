# pin order along the south edge
# Control pins come first at the outer end. Each index k then carries sub-bank
# k's write command and lane k's read command, followed by the write data and
# read data bits interleaved, so that both buses keep one bit order.
set order {rst_n scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
for {set k 0} {$k < 4} {incr k} {
  lappend order "write_enable\[$k\]" "read_enable\[$k\]" "read_valid\[$k\]"
  lappend order "read_subbank\[[expr {2 * $k}]\]" "read_subbank\[[expr {2 * $k + 1}]\]"
  for {set bit [expr {8 * $k}]} {$bit < 8 * ($k + 1)} {incr bit} {
    lappend order "write_address\[$bit\]" "read_address\[$bit\]"
  }
  for {set bit [expr {256 * $k}]} {$bit < 256 * ($k + 1)} {incr bit} {
    lappend order "write_data\[$bit\]" "read_data\[$bit\]"
  }
}
if {[llength $order] + 1 != [llength [$block getBTerms]]} {
  error "pin order names [llength $order] of [llength [$block getBTerms]] pins besides clk"
}

# positions
# Pins alternate between the two layers, each snapped to its own track grid,
# and keep clear of the clock pin.
lassign $pin_span span_start span_end
set usable [expr {$span_end - $span_start - 2 * $clock_pin_clearance}]
set step [expr {$usable / [llength $order]}]
foreach layer_name $pin_layers {
  set layer [[$db getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridX]
  set track_origin($layer_name) [microns [lindex $tracks 0]]
  set track_pitch($layer_name) [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set pin_width($layer_name) [microns [$layer getWidth]]
  set last_track($layer_name) -1
}
set y [expr {$pin_depth / 2}]
set index 0
foreach pin $order {
  set x [expr {$span_start + ($index + 0.5) * $step}]
  if {$x > $clock_pin_x - $clock_pin_clearance} {
    set x [expr {$x + 2 * $clock_pin_clearance}]
  }
  set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set track [expr {round(($x - $track_origin($layer_name)) / $track_pitch($layer_name))}]
  if {$track <= $last_track($layer_name)} {
    error "pin $pin has no free $layer_name track"
  }
  set last_track($layer_name) $track
  set x [expr {$track_origin($layer_name) + $track * $track_pitch($layer_name)}]
  place_pin -pin_name $pin -layer $layer_name -location [list $x $y] \
    -pin_size [list $pin_width($layer_name) $pin_depth]
  incr index
}

# clock
set clock_layer [lindex $pin_layers end]
set track [expr {round(($clock_pin_x - $track_origin($clock_layer)) / $track_pitch($clock_layer))}]
place_pin -pin_name clk -layer $clock_layer \
  -location [list [expr {$track_origin($clock_layer) + $track * $track_pitch($clock_layer)}] $y] \
  -pin_size [list $pin_width($clock_layer) $pin_depth]

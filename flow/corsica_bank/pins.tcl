# pin targets
# Each pin gets the x of the place its net runs to in the band, and the pins
# are laid out along the south edge in that order. Write data runs to the
# macro edge that takes it. The four lanes' read data of one bit stand
# together, so that one AND-OR per bit gathers the four sub-banks and every
# macro output crosses the band once. The targets keep the read groups west
# of sub-bank 1, where only sub-bank 0's outputs run east to them.
set macro_edge [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {gen_subbank\\?\[([0-9]+)\\?\]\.u_ram_(low|high)} [$inst getName] -> subbank half
  set box [[$inst findITerm "wd_in\[0\]"] getBBox]
  dict set macro_edge $subbank $half [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set subbanks [dict size $macro_edge]
set half_bits 128
set read_target {low 45.0 high 55.0}
set command_target 90.0

set targets {}
foreach pin {rst_n scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]} {
  lappend targets [list 0.0 $pin]
}
for {set subbank 0} {$subbank < $subbanks} {incr subbank} {
  set low [dict get $macro_edge $subbank low]
  set high [dict get $macro_edge $subbank high]
  set middle [expr {($low + $high) / 2}]
  lappend targets [list $middle "write_enable\[$subbank\]"]
  for {set bit [expr {8 * $subbank}]} {$bit < 8 * ($subbank + 1)} {incr bit} {
    lappend targets [list $middle "write_address\[$bit\]"]
  }
  for {set bit 0} {$bit < 2 * $half_bits} {incr bit} {
    set half [expr {$bit < $half_bits ? "low" : "high"}]
    lappend targets [list [dict get $macro_edge $subbank $half] "write_data\[[expr {256 * $subbank + $bit}]\]"]
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach pin [list "read_enable\[$lane\]" "read_valid\[$lane\]" \
    "read_subbank\[[expr {2 * $lane}]\]" "read_subbank\[[expr {2 * $lane + 1}]\]"] {
    lappend targets [list $command_target $pin]
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
    lappend targets [list $command_target "read_address\[$bit\]"]
  }
}
for {set bit 0} {$bit < 2 * $half_bits} {incr bit} {
  set half [expr {$bit < $half_bits ? "low" : "high"}]
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend targets [list [dict get $read_target $half] "read_data\[[expr {256 * $lane + $bit}]\]"]
  }
}

# lsort is stable, so pins of one target keep the order above
set order {}
foreach entry [lsort -real -index 0 $targets] {
  lappend order [lindex $entry 1]
}
if {[llength $order] + 1 != [llength [$block getBTerms]]} {
  error "pin order names [llength $order] of [llength [$block getBTerms]] pins besides clk"
}

# positions
# Every signal pin is on one layer and on its tracks, so the mirrored copies
# of the bank at the top keep them on the top's tracks too.
set pin_layer_name [lindex $pin_layers 0]
set pin_layer [[$db getTech] findLayer $pin_layer_name]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_origin [microns [lindex $tracks 0]]
set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set pin_width [microns [$pin_layer getWidth]]
lassign $pin_span span_start span_end
set usable [expr {$span_end - $span_start - 2 * $clock_pin_clearance}]
set step [expr {$usable / [llength $order]}]
if {$step < $track_pitch} {
  error "[llength $order] pins do not fit on the $pin_layer_name tracks of the pin zone"
}
set y [expr {$pin_depth / 2}]
set index 0
foreach pin $order {
  set x [expr {$span_start + ($index + 0.5) * $step}]
  if {$x > $clock_pin_x - $clock_pin_clearance} {
    set x [expr {$x + 2 * $clock_pin_clearance}]
  }
  set track [expr {int(floor(($x - $track_origin) / $track_pitch))}]
  set x [expr {$track_origin + $track * $track_pitch}]
  place_pin -pin_name $pin -layer $pin_layer_name -location [list $x $y] -pin_size [list $pin_width $pin_depth]
  incr index
}

# clock
set track [expr {round(($clock_pin_x - $track_origin) / $track_pitch)}]
place_pin -pin_name clk -layer $pin_layer_name \
  -location [list [expr {$track_origin + $track * $track_pitch}] $y] \
  -pin_size [list $pin_width $pin_depth]

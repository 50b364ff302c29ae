# pin slots
# Slots lie on every Nth routing track of a layer, between two points along
# one die edge. Track offsets and pitches come from the floorplan's grids.
set pin_depth 0.5
proc track_slots {layer from to step} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set grid_list [$grid getGridY]
  } else {
    set grid_list [$grid getGridX]
  }
  set slots {}
  set index 0
  foreach coordinate $grid_list {
    set position [expr {double($coordinate) / $units}]
    if {$position < $from || $position > $to} {
      continue
    }
    if {$index % $step == 0} {
      lappend slots [list $layer $position]
    }
    incr index
  }
  return $slots
}

# Slots in the strip come first, then M6 over the banks, nearest the strip
# first, until every pin has one. The chosen slots are then ordered along
# the edge.
proc edge_slots {count} {
  global bank_height strip_height die_height west_strip_layers bank_edge_layer pin_pitch_tracks
  set strip_bottom [expr {$bank_height + 1.0}]
  set strip_top [expr {$bank_height + $strip_height - 1.0}]
  set slots {}
  foreach layer $west_strip_layers {
    set slots [concat $slots [track_slots $layer $strip_bottom $strip_top $pin_pitch_tracks]]
  }
  set above [track_slots $bank_edge_layer [expr {$strip_top + 1.0}] [expr {$die_height - 2.0}] $pin_pitch_tracks]
  set below [lreverse [track_slots $bank_edge_layer 2.0 [expr {$strip_bottom - 1.0}] $pin_pitch_tracks]]
  foreach high $above low $below {
    if {[llength $slots] >= $count} {
      break
    }
    foreach slot [list $high $low] {
      if {$slot ne "" && [llength $slots] < $count} {
        lappend slots $slot
      }
    }
  }
  if {[llength $slots] < $count} {
    error "[llength $slots] slots for $count pins on a side edge"
  }
  return [lsort -real -decreasing -index 1 [lrange $slots 0 [expr {$count - 1}]]]
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc lane_bits {name lane width} {
  set bits {}
  for {set bit [expr {$width * ($lane + 1) - 1}]} {$bit >= $width * $lane} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_edge {edge names slots} {
  global die_width pin_depth
  if {[llength $slots] < [llength $names]} {
    error "[llength $slots] slots for [llength $names] pins on the $edge edge"
  }
  foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
    lassign $slot layer position
    set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $width] }
      east  { set location [list [expr {$die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
      south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  }
}

# Control pins take the slots nearest the allocator's vertical center, so
# that the loop's valid and ready signals and the handles stay in the strip
# and off the banks. The data bits fill the remaining slots in lane order.
proc place_side {edge control data} {
  global alloc_y alloc_height
  set center [expr {$alloc_y + $alloc_height / 2}]
  set slots [edge_slots [expr {[llength $control] + [llength $data]}]]
  set ranked {}
  foreach slot $slots {
    lappend ranked [list {*}$slot [expr {abs([lindex $slot 1] - $center)}]]
  }
  set ranked [lsort -real -index 2 $ranked]
  set control_slots {}
  foreach slot [lrange $ranked 0 [expr {[llength $control] - 1}]] {
    lappend control_slots [lrange $slot 0 1]
  }
  set data_slots {}
  foreach slot [lrange $ranked [llength $control] end] {
    lappend data_slots [lrange $slot 0 1]
  }
  place_edge $edge $control [lsort -real -decreasing -index 1 $control_slots]
  place_edge $edge $data [lsort -real -decreasing -index 1 $data_slots]
}

# west edge: ingress and handle return, lane 0 to the north
set west_control {}
set west_data {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend west_control ingress_valid\[$lane\] ingress_ready\[$lane\] handle_valid\[$lane\]
  set west_control [concat $west_control [lane_bits handle_id $lane 12]]
  set west_data [concat $west_data [lane_bits ingress_data $lane 256]]
}
place_side west $west_control $west_data

# east edge: egress handles and read data, lane 0 to the north
set east_control {}
set east_data {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend east_control egress_valid\[$lane\] egress_ready\[$lane\]
  set east_control [concat $east_control [lane_bits egress_handle $lane 12]]
  lappend east_data read_valid\[$lane\]
  set east_data [concat $east_data [lane_bits read_data $lane 256]]
}
place_side east $east_control $east_data

# south edge: register bus under the east end of the strip
# The pins run up M7 over the south-east bank to the register block.
set bus_pins [concat [port_bits s_axi_*] axi_rst_n axi_clk_phase]
set bus_center [expr {$die_width - $bank_width / 4}]
set bus_span [expr {[llength $bus_pins] * $pin_pitch_tracks * 0.064}]
set bus_slots [track_slots $south_layer [expr {$bus_center - $bus_span / 2}] [expr {$bus_center + $bus_span / 2 + 1.0}] $pin_pitch_tracks]
place_edge south $bus_pins $bus_slots

# south edge: clock, core reset and scan in the central channel
# The clock pin takes M7 at the channel's center line, under the root buffer.
set channel_center [expr {$bank_width + $channel_width / 2}]
set clock_slot [lindex [track_slots $south_layer [expr {$channel_center - 0.032}] [expr {$channel_center + 0.032}] 1] 0]
place_edge south clk [list $clock_slot]
set channel_pins [concat rst_n scan_en [port_bits scan_in*] [port_bits scan_out*]]
# The M5 strap pairs run down to the south edge through the channel, so
# the pins there take only the slots at least 0.1 um clear of a pair.
proc clear_of_straps {slots} {
  global m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
  set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set clearance 0.1
  set kept {}
  foreach slot $slots {
    set position [lindex $slot 1]
    # pdngen centers the first strap of a pair on the offset
    set phase [expr {fmod($position - $m5_strap_offset + $m5_strap_width / 2, $m5_strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m5_strap_pitch}]
    }
    if {$phase > $pair_width + $clearance && $phase < $m5_strap_pitch - $clearance} {
      lappend kept $slot
    }
  }
  return $kept
}
set channel_slots [clear_of_straps [track_slots $channel_layer [expr {$bank_width + $partition_halo}] \
  [expr {$bank_width + $channel_width - $partition_halo}] 3]]
set first [expr {([llength $channel_slots] - [llength $channel_pins]) / 2}]
if {$first < 0} {
  error "[llength $channel_slots] channel slots for [llength $channel_pins] pins"
}
place_edge south $channel_pins [lrange $channel_slots $first end]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 9]"
}

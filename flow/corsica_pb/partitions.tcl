# bank quadrants
# Every bank faces the strip with its pin edge. Its outer side, where the
# signal pins lie, stays on the die edge.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# The banks reach the die edge, which lies a fraction of a site beyond the
# last row, so they are placed through the database rather than place_macro.
proc place_partition {inst x y orientation} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $units) - [$box xMin]}] [expr {2 * round($y * $units) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set banks [instances_of corsica_bank]
if {[llength $banks] != 4} {
  error "expected four instances of corsica_bank, found [llength $banks]"
}
set east_x [expr {$die_width - $bank_width}]
set north_y [expr {$die_height - $bank_height}]
set quadrants [list \
  [list 0 $north_y R0] \
  [list $east_x $north_y MY] \
  [list 0 0 MX] \
  [list $east_x 0 R180]]
foreach bank $banks quadrant $quadrants {
  lassign $quadrant x y orientation
  place_partition $bank $x $y $orientation
}

# allocator
# It sits at the middle of the strip, between the banks' pin zones.
set allocators [instances_of corsica_alloc]
if {[llength $allocators] != 1} {
  error "expected one instance of corsica_alloc, found [llength $allocators]"
}
# Its edge pins lie on its own M4 and M5 tracks, which continue the top's
# only where its origin is a whole number of track pitches from the top's
# first track: from the centered origin, 4 nm off in y and 9 nm in x, the
# detailed router found no access to 194 of its pins (DRT-0418) and left
# 194 shorts and spacing violations at its edges.
proc track_step {layer_name direction} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return $step
}
proc snap_down {value step} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(int(round($value * $units)) / $step * $step) / $units}]
}
set alloc_x [snap_down [expr {($die_width - $alloc_width) / 2}] [track_step M5 x]]
set alloc_y [snap_down [expr {$bank_height + $channel_row_height}] [track_step M4 y]]
place_partition [lindex $allocators 0] $alloc_x $alloc_y R0

# A rectangle of a master in the die's coordinates, for a placed instance.
proc placed_rect {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { set rect [list $x0 $y0 $x1 $y1] }
    MY { set rect [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
    MX { set rect [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
    R180 { set rect [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
    default { error "[$inst getName]: orientation [$inst getOrient] is not placed by this script" }
  }
  lassign $rect x0 y0 x1 y1
  return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
}

# top routing over partitions
# Only M6 and M7 cross a partition. On a side with signal pins the blockage
# stops short of the outline, so the pins remain reachable through the
# abstract's own cutouts. Every other side is blocked to the outline: the
# placed abstracts leave the core margin open, where the partition's routes
# later run, and top routes there shorted with them at LVS.
set edge_margin 1.0
proc pin_sides {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} { lappend sides west }
    if {[$pin xMax] >= [$box xMax]} { lappend sides east }
    if {[$pin yMin] <= [$box yMin]} { lappend sides south }
    if {[$pin yMax] >= [$box yMax]} { lappend sides north }
  }
  return [lsort -unique $sides]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round($edge_margin * [$block getDbUnitsPerMicron])}]
  set sides [pin_sides $inst]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {"west" in $sides} { set x0 [expr {$x0 + $margin}] }
  if {"south" in $sides} { set y0 [expr {$y0 + $margin}] }
  if {"east" in $sides} { set x1 [expr {$x1 - $margin}] }
  if {"north" in $sides} { set y1 [expr {$y1 - $margin}] }
  foreach layer_name $partition_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
  }
  # The abstract leaves its highest layer out (abstracts.tcl): that layer
  # is blocked here over the abstract's obstruction one layer below.
  set top_layer [lindex $partition_layers end]
  set below_layer [lindex $partition_layers end-1]
  set moved 0
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne $below_layer} {
      continue
    }
    lassign [placed_rect $inst [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] \
      x0 y0 x1 y1
    odb::dbObstruction_create $block [[$db getTech] findLayer $top_layer] $x0 $y0 $x1 $y1
    incr moved
  }
  if {$moved == 0} {
    error "[$inst getName]: no $below_layer obstruction in its abstract"
  }
  puts [format "%s %s at (%.3f, %.3f) %s, pins on %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [join $sides ", "]]
}

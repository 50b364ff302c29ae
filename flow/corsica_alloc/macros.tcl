# free-list macros
# Every lane group's macro serves its own prefetch and gather buffers. The
# four macros stand at the middle of the north edge. The outer two face west
# and east into the logic beside the row, and the inner two face each other
# across a channel under the clock pin, with their backs against the outer
# ones. Two facing pairs had turned the outer macros' backs to that logic,
# and their nets could not cross, since the macros block both horizontal
# layers.
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_group\\?\[([0-9]+)\\?\]\.u_group\.u_free_list} $name -> group]} {
    error "macro $name is not a free list"
  }
  dict set groups $group $inst
}
if {[dict size $groups] != 4} {
  error "expected four free-list macros, found [dict size $groups]"
}

set macro_master [$db findMaster [lindex $macro_masters 0]]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set core_box [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_y0 [microns [$core_box yMin]]
set rows_below [expr {floor(([microns [$core_box yMax]] - $macro_height - $core_y0) / $row_height)}]
set macro_y [expr {$core_y0 + $rows_below * $row_height}]
set middle [expr {([microns [$core_box xMin]] + [microns [$core_box xMax]]) / 2}]
set channel_west [expr {$middle - $macro_channel / 2}]
set channel_east [expr {$middle + $macro_channel / 2}]
set macro_x [list [expr {$channel_west - 2 * $macro_width - 2 * $macro_halo}] [expr {$channel_west - $macro_width}] \
  $channel_east [expr {$channel_east + $macro_width + 2 * $macro_halo}]]
# The placer puts the registers of groups 1 and 2 in the bands beside the
# row and those of groups 0 and 3 below it, so groups 1 and 2 take the outer
# macros.
foreach group {1 0 3 2} orientation $macro_row x $macro_x {
  place_macro -macro_name [[dict get $groups $group] getName] -location [list $x $macro_y] -orientation $orientation
}

# pin edges
source flow/common/pin_edge_keepout.tcl
keep_vias_off_pin_edges [lmap group {1 0 3 2} {dict get $groups $group}]

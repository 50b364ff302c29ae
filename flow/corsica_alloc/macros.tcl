# free-list macros
# Every lane group's macro serves its own prefetch and gather buffers, which
# the placer spreads between the west pins and the macros. The four macros
# stand at the middle of the north edge as two facing pairs (the west one of
# each mirrored) whose pins share a channel, with the clock pin between the
# pairs.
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
set pair_width [expr {2 * $macro_width + $macro_channel}]

set core_box [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_y0 [microns [$core_box yMin]]
set rows_below [expr {floor(([microns [$core_box yMax]] - $macro_height - $core_y0) / $row_height)}]
set macro_y [expr {$core_y0 + $rows_below * $row_height}]
set middle [expr {([microns [$core_box xMin]] + [microns [$core_box xMax]]) / 2}]
set pair_x [list [expr {$middle - $macro_halo - $pair_width}] [expr {$middle + $macro_halo}]]

foreach pair {0 1} {
  set x [lindex $pair_x $pair]
  set west [dict get $groups [expr {2 * $pair}]]
  set east [dict get $groups [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $macro_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $macro_channel}] $macro_y] -orientation R0
}

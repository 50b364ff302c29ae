# sub-bank macros
# The eight macros stand in one row against the north edge, away from the
# strip. Each sub-bank's pair faces inward (low half mirrored) so that both
# pin edges share one channel, and the pairs stand back to back. Both halves
# stand upside down (R180 and MX), because the macro has its clock, address
# and enables at the far end of its pin edge from the read data. Upright,
# the clock pins lay 84 um from the rows, and their wires made the macros
# lag their registers at FF by 67 ps at global route.
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {gen_subbank\\?\[([0-9]+)\\?\]\.u_ram_(low|high)} $name -> subbank half]} {
    error "macro $name is not a sub-bank half"
  }
  dict set pairs $subbank $half $inst
}

set macro_master [$db findMaster [lindex $macro_masters 0]]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set row_width [expr {[dict size $pairs] * $pair_width}]

# flush with the top row of the core, centered across it
set core_box [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_y0 [microns [$core_box yMin]]
set rows_below [expr {floor(([microns [$core_box yMax]] - $macro_height - $core_y0) / $row_height)}]
set macro_y [expr {$core_y0 + $rows_below * $row_height}]
set macro_x [expr {([microns [$core_box xMin]] + [microns [$core_box xMax]] - $row_width) / 2}]

foreach subbank [lsort -integer [dict keys $pairs]] {
  set low [dict get $pairs $subbank low]
  set high [dict get $pairs $subbank high]
  place_macro -macro_name [$low getName] -location [list $macro_x $macro_y] -orientation R180
  place_macro -macro_name [$high getName] -location [list [expr {$macro_x + $macro_width + $macro_channel}] $macro_y] -orientation MX
  set macro_x [expr {$macro_x + $pair_width}]
}

# pin edges
source flow/common/pin_edge_keepout.tcl
set macros {}
foreach subbank [lsort -integer [dict keys $pairs]] {
  lappend macros [dict get $pairs $subbank low] [dict get $pairs $subbank high]
}
keep_vias_off_pin_edges $macros

# channel blockages
# Cells left free in the channels and beside the outer macros are drawn to
# the macro pins, and their nets to the band or another channel then cross
# the macros, where no horizontal track is free. A soft blockage over the
# whole macro row keeps global placement in the band. The clock buffers that
# the tree stage puts at the macro clock pins still legalize there.
set row_bottom [expr {$macro_y - $macro_halo}]
set blockage [odb::dbBlockage_create $block [$core_box xMin] [dbu $row_bottom] [$core_box xMax] [$core_box yMax]]
$blockage setSoft

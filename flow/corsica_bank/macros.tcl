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
# The macros' M4 pins stand at their edge with the M4 obstruction just
# behind them. The bank of commit 6adcdb3 ended its ECO stage with one M4
# short 0.28 um inside sub-bank 3's low-half pin edge, as the allocator had
# before its keep-out, so V4 is kept out of a strip inside each pin edge and
# the pins are met on M4 from the channel.
set via_layer [[$db getTech] findLayer V4]
foreach subbank [lsort -integer [dict keys $pairs]] {
  foreach half {low high} {
    set inst [dict get $pairs $subbank $half]
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > $middle} {
      set strip_x1 [$box xMax]
      set strip_x0 [expr {$strip_x1 - [dbu $pin_edge_keepout]}]
    } else {
      set strip_x0 [$box xMin]
      set strip_x1 [expr {$strip_x0 + [dbu $pin_edge_keepout]}]
    }
    odb::dbObstruction_create $block $via_layer $strip_x0 [$box yMin] $strip_x1 [$box yMax]
  }
}

# channel blockages
# Cells left free in the channels and beside the outer macros are drawn to
# the macro pins, and their nets to the band or another channel then cross
# the macros, where no horizontal track is free. A soft blockage over the
# whole macro row keeps global placement in the band. The clock buffers that
# the tree stage puts at the macro clock pins still legalize there.
set row_bottom [expr {$macro_y - $macro_halo}]
set blockage [odb::dbBlockage_create $block [$core_box xMin] [dbu $row_bottom] [$core_box xMax] [$core_box yMax]]
$blockage setSoft

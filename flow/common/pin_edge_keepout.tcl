# pin edges
# The macros' pins are 24 nm squares on M4 at their edge, with the M4
# obstruction 76 nm behind them. The router's M4 pads and wires inside that
# strip shorted to the obstruction (the allocator of run second-closure,
# the bank of run bank-rebuild), so V4 is kept out of a strip of
# pin_edge_keepout inside each macro's pin edge, found from the side on
# which its pins lie, and the pins are met on M4 from the channel.
proc keep_vias_off_pin_edges {macros} {
  global pin_edge_keepout
  set block [ord::get_db_block]
  set via_layer [[[ord::get_db] getTech] findLayer V4]
  foreach inst $macros {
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

set design corsica_bank
set macro_masters {fakeram_256x128}

# synthesis
set clock_period 889

# floorplan
# The macro row sets the width. At 5,777 M3 pitches plus twice the tracks'
# 9 nm offset, the tracks lie symmetric in the outline, so a mirrored copy
# keeps every pin on one. The height is a whole number of rows. The core
# keeps 1.08 um (four rows) clear of the die edge for the pins, so the
# supply straps stop short of them.
set die_area {0 0 207.990 123.12}
set core_margin 1.08
set target_utilization 0.55
set max_utilization 0.65
set macro_halo 2.0
set macro_channel 16.0
set pin_edge_keepout 0.4

# routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# pins
# Signal pins run along the strip-facing (south) edge from its outer (west)
# end and stop 5 um short of the allocator's outline at the top, and the
# clock pin sits at the middle of that edge.
set pin_layers {M3}
set pin_sides {* south}
set pin_span {1.0 130.0}
set pin_depth 0.2
set clock_pin_x 104.0
set clock_pin_clearance 1.0

# power grid
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976

# scan
set scan_chains 2
set scan_by_clock 1

# clock tree
# Each channel's two macro clock buffers hang on a driver of their own, so
# the net from the chain stays short at every corner.
set macro_channel_drivers 1
set hold_margin 6.0

# global route
# The band's cells fill about a quarter of its rows, and no horizontal track
# is free over the macros, so the horizontal layers keep the platform's
# adjustment of 0.25 like the vertical ones. With 0.5 on M2 and 0.4 on M4
# the channel mouths overflowed at every height up to 129 um.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# placement
# Most ports meet a register; place.tcl buffers those that meet other logic.
set buffer_ports 0
set place_density 0.60

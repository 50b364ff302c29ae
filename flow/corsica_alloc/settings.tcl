set design corsica_alloc
set macro_masters {fakeregfile_128x64}

# synthesis
set clock_period 889

# floorplan
# At the measured synthesized area the plan's 140 x 64 um outline comes to
# 89% utilization, so the height follows the 56% target.
set die_area {0 0 140 100}
set core_margin 1.08
set target_utilization 0.56
set max_utilization 0.66
set macro_halo 2.0
set macro_channel 12.0

# routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# pins
# Allocations leave on the west edge toward the ingress lanes, frees and the
# read set come in on the east edge from the egress side, and the clock pin
# sits at the middle of the north edge under the root of the tree.
set edge_pin_layer M4
set clock_pin_layer M5
set pin_layers [list $edge_pin_layer $clock_pin_layer]
set pin_sides {
  clk north
  read_set* east free_valid* east free_handle* east free_error* east free_count* east
  * west
}
set pin_depth 0.2
set pin_pitch_tracks 4

# power grid
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976

# scan
set scan_chains 8

# placement
set buffer_ports 1
set place_density 0.70

set design corsica_alloc
set macro_masters {fakeregfile_128x64}

# synthesis
set clock_period 889

# floorplan
# At the measured synthesized area the plan's 140 x 64 um outline comes to
# 89% utilization. The 56% target needs about 13,550 um2 of core, which the
# strip holds at 156 x 90.18 um (326 rows inside the margins).
set die_area {0 0 156 90.18}
set core_margin 1.08
set target_utilization 0.56
set max_utilization 0.66
set macro_halo 2.0
set macro_channel 12.0
set macro_row {R0 MY R0 MY}
set pin_edge_keepout 0.4

# routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# global route
# The allocator's wiring runs west to east, between the west pins and the
# macros, so its horizontal layers keep the platform's adjustment of 0.25
# rather than the bank's 0.5 and 0.4.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
# Setup is repaired again on the routes' parasitics, where the nets around
# the macros come out longer than placement estimates them.
set grt_repair 1

# pins
# The egress holding buffers, the arbiter and the ingress lane control stand
# against the west side, so the allocation loop (read set, request and
# available) keeps its pins together at the middle of the west edge, with the
# frees and the write commands beside them. Free counts and bad frees go east
# to the register block. The clock pin sits at the middle of the north edge
# under the root of the tree.
set edge_pin_layer M4
set clock_pin_layer M5
set pin_layers [list $edge_pin_layer $clock_pin_layer]
set pin_sides {
  clk north
  free_error* east free_count* east
  * west
}
set loop_pins {read_set* request* available*}
set loop_pin_window 10.0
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
# The loop's gates are set out in a box of this width and height at its pins.
set loop_region {12.0 20.0}
set buffer_ports 1
set place_density 0.70
# The write commands leave from the west edge, but the placer set the
# registers of lanes 2 and 3 up to 120 um east, beside their groups.
set pinned_registers {write_*}
# The lanes' pointer selects are set out in a box of this width and height
# beside the loop's, at the write pins.
set select_region {10.0 12.0}

# clock tree
# The LVT gates set up about 15 ps faster than the RVT ones that the RTL
# names. The loop's gates take SLVT, whose enable setup at SS is about 35 ps
# against 60 ps in RVT.
set clock_gate_master ICGx1_ASAP7_75t_L
# The tree's nets take no double-spacing rule. With it the router, after the
# repair, dropped the rule from one net at a time on each congested pass and
# had not finished after 15 minutes.
# Leaves of at most 16 registers within 30 um: four leaves of 22 to 25
# registers spread over up to 98 um broke the clock slew limit at TT.
set clock_tree_options {-sink_clustering_size 16 -sink_clustering_max_diameter 30 -apply_ndr none}
# Three loop gates drove their heads' registers over the clock slew limit
# at TT with ICGx2; the larger gate keeps them under it at the tree.
set loop_gate_master ICGx5_ASAP7_75t_SL
# Clock gates drive leaves of at most 16 registers within 20 um (width plus
# height) themselves, sized by count, and larger sets through leaf buffers.
# The loop's gates keep their own master.
set gate_leaf_size 16
set gate_leaf_span 20.0
set gate_masters {6 ICGx2_ASAP7_75t_L 12 ICGx3_ASAP7_75t_L 16 ICGx5_ASAP7_75t_L}
set split_gate_master ICGx3_ASAP7_75t_L
# The macro branch set to lead by 60 ps led by 92 ps at sign-off, which cut
# the write data's path into the macro, so the tree aims at 30 ps.
set macro_clock_lead 30.0

set design corsica_pb
set macro_masters {}
# The memories lie inside the partitions. Synthesis reads their views only
# so that the partitions' RTL elaborates around them.
set partition_macros {fakeram_256x128 fakeregfile_128x64}
set partition_masters {corsica_bank corsica_alloc}

# synthesis
set clock_period 889

# floorplan
# The strip holds the allocator between two channel rows, and the channel
# separates the bank columns, so the die follows from the two outlines and
# these sizes. The channel keeps the east banks' origin on the 36 nm grid of
# the banks' M3 pins, so that the mirrored copies stay on track.
# The channel rows carry the nets across the allocator's span beside its
# M6, about 49 west-east tracks a micron, and hold their repeaters.
set channel_row_height 16.0
set channel_width 9.99
set partition_halo 1.0

# routing layers
# Partitions own M1 to M5 under their outline, the top routes up to M7.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set partition_layers {M1 M2 M3 M4 M5}

# pins
set west_strip_layers {M4 M6}
set bank_edge_layer M6
set south_layer M7
set channel_layer M5
set pin_pitch_tracks 4

# power grid
set supply_pin_layer M5
# the top's M5 strap pairs, VSS then VDD (pdn.tcl); the channel's south pins
# keep clear of them (pins.tcl)
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.58
set m5_strap_offset 5.190
# M8 and M9 carry the block's whole current from the feed points to the
# stacks, each net on its own pitch. Straps of 1 um and more need 1 um of
# space on M8 and M9.
set m8_strap_width 1.4
set m8_pitch 4.8
set strap_width 3.0
set m9_pitch 8.0
# cut rows of the M5 to M8 stacks on the partitions' pins and on the strip's
# own pairs
set partition_stack_rows 5
set strip_stack_rows 3

# repair
# The two-input buffers that slew repair picked for the nets across the
# strip drove 40 fF each at 400 ps of slew into the east banks' write data
# (run freeze-signoff). Repair at the top uses buffers of four fingers and
# more; hold repair keeps its delay cells.
lappend dont_use_repair BUFx2_* BUFx3_* BUFx4_* BUFx5_*

# placement
set place_density 0.55
# Placement times with ideal clocks, against the partitions' placed views.
# After the tree, the east banks' write data lost 265 ps against its placed
# slack: the banks' input registers clock 42 ps before the banks' mean and
# sit behind the hold buffers of the banks' own trees (58 ps), the top's
# registers clock 16 ps after the partitions' mean and the slot selects up
# to 56 ps after that, and the 5% derates act on two trees with no common
# path. Placement therefore takes each partition's clock pin this much early
# when it captures, and late when it launches. The allocator's paths into
# it came out 96 ps better than its placed slack with 120 ps here, so it
# takes less. The bank's 200 ps also covered its view's own setup arcs,
# which let the write data in 122 ps later than the 65% budget (run
# budget-closure); the flow's views now carry the budgets themselves
# (budget_views.py), so the bank keeps 80 ps for the tree's offsets and
# derates.
set placement_capture_margin {corsica_bank 80.0 corsica_alloc 60.0}
set placement_launch_margin {corsica_bank 60.0 corsica_alloc 60.0}
set handle_width 12.0
set loop_width 20.0
set west_free_width 43.0

# clock tree
# The top's own registers lie spread along the strip and the channels, and
# with the common clusters (60 um across) a leaf that carried the slot
# selects took 113 ps for 24 sinks and clocked them 87 ps after the banks'
# register mean (run budget-closure). The top keeps its leaves smaller.
# The tool buffers its tree's wires every 50 um: left to its default, the
# upper nets to the strip's west end ran up to 100 um between buffers and
# the clock nets' repair then split them with plain buffers. On run
# top-end-to-end's placement, the tree stage put lane 0's select copies at
# 586.5 ps (late) against a register mean of 486.1 ps at SS and read
# -76.3 ps of setup, and with the 50 um spacing 575.6 ps and -67.6 ps.
set clock_tree_options {-sink_clustering_size 20 -sink_clustering_max_diameter 30 -distance_between_buffers 50}

# ECO
# The ECO stage routes every signal net again, although that took 103
# minutes at the top, longer than its first detailed route (run
# freeze-signoff). With the unchanged nets kept, the router converged where
# few cells changed (746 in run eco-reference) but not with many among the
# kept routes: run top-end-to-end's 1,635 new or resized cells ended at
# 8,566 violations, unchanged from the router's third pass to its 64th,
# after 5,113 in run budget-views (2,628 cells) and 539 in the allocator
# (run alloc-eco-reroute, 945 cells).
set eco_reroute_all 1

# scan
# The top's own chains take the last port indices, after the partitions'.
# A chain that changes clock gets a lockup latch, which holds the launching
# flop's data for half a cycle against the later divided clock.
set scan_chains 4
set scan_lockup_master DLLx1_ASAP7_75t_R
# A hop longer than this gets a buffer at the launching flop, so that the
# flop's functional net does not carry the hop's wire.
set scan_hop_limit 20.0
set scan_hop_buffer BUFx4_ASAP7_75t_L
set scan_sync_first_stages {u_reset_control.u_core_sync.*first_q* u_reset_control.u_bus_sync.*first_q*}

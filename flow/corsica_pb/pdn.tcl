add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own cells
# The M5 straps stay inside the strip and the channel and reach M8 by stacks.
# The first pair stands 4.8 um in from the west edge: at 0.3 um the stacks'
# M4 and M6 pads lay within spacing of the west edge's pins, and the router
# left 109 shorts and spacing violations there. At this offset no pair falls
# in a partition's 1 um edge margin either (partitions.tcl). The channel's
# south pins keep clear of the pairs (pins.tcl).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# top straps
# M8 runs across the M6 tracks of the strip and the banks, and every crossing
# with an M5 strap below takes a stack, whose pads take M6 and M7 tracks as
# high as the strap is wide.
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing [expr {$m8_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2 - $strap_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
# Stacked cuts on V5 to V7 need 45 nm of space and V8 57 nm, more than the
# generated arrays leave.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Each partition's M5 supply pins join the M8 straps above through stacks.
define_pdn_grid -macro -cells $partition_masters -name partitions -voltage_domains CORE \
  -halo [list 0 0 0 0] -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.08 0.08}

pdngen

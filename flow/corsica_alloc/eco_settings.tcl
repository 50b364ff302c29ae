# ECO-stage settings
# Only the nets of new and resized cells and the nets whose pins changed are
# routed again. In run alloc-clock the reroute of every net took 43 minutes,
# and the setup that the stage's sizing had met (+0.3 ps) was -57.7 ps after
# it.
set eco_reroute_all 0

# New delay cells on paths that miss setup are swapped for faster ones while
# their loads keep hold (the top's trim). In run alloc-clock an HB4xp67 on
# request[2] (105 ps) left group 2's write_valid 25.9 ps short.
source flow/corsica_pb/hold_trim.tcl

# The router's retry for pin access (run alloc-closure2 stopped on DRT-1231
# at a pointer register's D pin).
source flow/common/eco_retry.tcl

# ECO-stage settings
# Every signal net is routed again. With only the changed nets routed again
# (eco_reroute_all 0), the router on run alloc-closure2's routed database
# stopped twice on pins without access points and, after the retry had
# cleared their neighbours, stayed at 539 violations from its 12th to its
# 64th pass (189 shorts and 202 end-of-line keep-outs, most against the
# supply on M3 and M4 across the die), with setup at -100.0 ps.
set eco_reroute_all 1

# New delay cells on paths that miss setup are swapped for faster ones while
# their loads keep hold (the top's trim). In run alloc-clock an HB4xp67 on
# request[2] (105 ps) left group 2's write_valid 25.9 ps short.
source flow/corsica_pb/hold_trim.tcl

# The router's retry for pin access (run alloc-closure2 stopped on DRT-1231
# at a pointer register's D pin).
source flow/common/eco_retry.tcl

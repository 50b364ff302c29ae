# routing-stage settings
# Hold waits for the extracted routes (eco.tcl). With hold repaired here too,
# the second round's hold repair stopped in the router's incremental maze
# route (GRT-0183, heap underflow on a signal net) and the incremental route
# after it failed (GRT-0229). The first round had met 5 of the 570 hold
# misses (the worst at the macros' write data, -35.1 ps against the margin)
# before the repair gave up.
set grt_hold_repair 0

# The first round's incremental route took the worst path from -16.3 to
# -111.3 ps (read_set[7] into write_address[26]); a second round on those
# routes brought it back to -19.7 ps, and a third gained nothing (run
# freeze-signoff's database). A setup margin of 20 ps made the second round
# worse instead (-56.2 then -167.3 ps), so the repair keeps none.
set grt_repair_rounds 2

# On the placement and tree of run alloc-clock the first route was 23 gcells
# over capacity, at the mouth of the channel between the inner macros and at
# the macros' lower corners, and its incremental route had not ended after
# 28 minutes. The layers kept a fifth of their tracks instead of a quarter,
# until the netlist of commit 1cfe590 gave a first route 1 over capacity at
# three gcells between the free lists (x = 78 to 80 um, y = 56 um), whose
# incremental route again had not ended after 35 minutes. They now keep
# 15%.
set routing_adjustments {M2 0.15 M3 0.15 M4 0.15 M5 0.15}

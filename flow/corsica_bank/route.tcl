# routing-stage settings
# The bank's hold is repaired after its clock tree and again on the global
# routes' parasitics.
set grt_hold_repair 1

# Built to its sign-off budgets, the bank's first route was 137 gcells over
# capacity, most at the macros' pin edges and lower corners with no track
# left after the derating (capacity 0, usage 1). A higher density target or
# routability-driven placement left the overflow, so the layers keep a fifth
# of their tracks instead of a quarter, as the allocator's do.
set routing_adjustments {M2 0.20 M3 0.20 M4 0.20 M5 0.20}

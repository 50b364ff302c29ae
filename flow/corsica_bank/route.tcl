# routing-stage settings
# The bank's hold is repaired after its clock tree and again on the global
# routes' parasitics.
set grt_hold_repair 1

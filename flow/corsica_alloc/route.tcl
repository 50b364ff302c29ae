# routing-stage settings
# Hold waits for the extracted routes (eco.tcl): hold buffers that the global
# route's repair added, and legalisation moved off their drivers, took the
# worst path from -80.8 to -283.2 ps at the slow corner.
set grt_hold_repair 0

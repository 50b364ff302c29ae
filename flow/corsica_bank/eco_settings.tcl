# ECO-stage settings
# The ECO's setup repair keeps a margin. After the stage read +1.7 ps on the
# output read_valid[3], sign-off read -1.5 ps on the same path (run
# clean-build), and each changed cell already costs the bank a new route of
# every net.
rename repair_timing repair_timing_unmargined
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -setup_margin 5.0
  }
  repair_timing_unmargined {*}$args
}

# Port budgets of the bank's inputs, by interface.
# Every stage of the flow and sign-off, in both modes, read this file after
# constraints/corsica_bank.sdc, so that the bank is built to the budgets by
# which it is judged. Its input delays replace that file's 40% of the period
# on the ports named here. The shares follow from the bank's own paths: each input group may arrive
# as late as leaves its slowest path inside the bank 10 ps of setup slack at
# the slow corner, rounded down to a whole percent (doc/specification.rst,
# Partition port budgets). The top keeps the rest for its wires.
set budget_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set budget_mode $::env(SIGNOFF_MODE)
}
set budget_period 889
if {$budget_mode eq "shift"} {
  set budget_period 10000
}
source /opt/signoff/sdc.tcl
set budget_outside [at_mean_arrival clk]

# write commands: the slot select and the data cross the strip to the east
# banks, and the data reach the bank's registers through its port buffers
# and hold buffers
set_input_delay {*}$budget_outside -max [expr {0.65 * $budget_period}] [get_ports {write_data[*] write_address[*]}]
# the write enables open the clock gates of the sub-bank's write registers,
# whose enable is checked at the gate, ahead of the registers
set_input_delay {*}$budget_outside -max [expr {0.52 * $budget_period}] [get_ports {write_enable[*]}]

# read commands: the enables reach the sub-bank's clock gates like the
# write enables; sub-bank and address go to registers
set_input_delay {*}$budget_outside -max [expr {0.57 * $budget_period}] [get_ports {read_enable[*]}]
set_input_delay {*}$budget_outside -max [expr {0.65 * $budget_period}] [get_ports {read_subbank[*] read_address[*]}]

# the synchronized core reset, from the top's synchronizer copies
set_input_delay {*}$budget_outside -max [expr {0.62 * $budget_period}] [get_ports rst_n]

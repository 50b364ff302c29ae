# The flow leaves SIGNOFF_MODE unset and times func with scan_en free, so that
# repair also sees the shift paths. Sign-off sets func or shift.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
set period 889
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
if {$mode eq "func"} {
  # functional mode holds the scan muxes and clock gate test pins inactive
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # shift mode holds every scan mux on its scan input and every clock gate open
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the free-list macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Registered ports meet a register in the top's strip. The top's share of an
# input is its register and the strip wiring, 40% of the period, and an output
# must leave the allocator within 25% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {0.40 * $period}]
set output_max [expr {0.75 * $period}]

# reset and scan
# scan_en is constant in func and slow in shift, so the flow only asks for a
# buffered tree from it and lets it arrive with the clock.
set scan_enable_max $input_max
if {$mode eq "flow"} {
  set scan_enable_max 0
}
set_input_delay {*}$outside -max $input_max [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# allocation loop
# The loop runs through the top's arbiter and ingress control in one cycle.
# The read set reaches the pins by 300 ps and a request by 600 ps, and
# available must leave by 530 ps, in every mode: with the registered budgets
# of shift mode (40% in, 75% out of its 10 ns) the path from read_set to
# available had no time at all.
set read_set_max 300
set request_max 600
set available_max [expr {$period - 530}]
set_input_delay {*}$outside -max $read_set_max [get_ports {read_set[*]}]
set_input_delay {*}$outside -min 0 [get_ports {read_set[*]}]
set_input_delay {*}$outside -max $request_max [get_ports {request[*]}]
set_input_delay {*}$outside -min 0 [get_ports {request[*]}]
set_output_delay {*}$outside -max $available_max [get_ports {available[*]}]
set_output_delay {*}$outside -min 0 [get_ports {available[*]}]

# write commands
set_output_delay {*}$outside -max $output_max [get_ports {write_valid[*] write_subbank[*] write_address[*]}]
set_output_delay {*}$outside -min 0 [get_ports {write_valid[*] write_subbank[*] write_address[*]}]

# frees and counts
set_input_delay {*}$outside -max $input_max [get_ports {free_valid[*] free_handle[*]}]
set_input_delay {*}$outside -min 0 [get_ports {free_valid[*] free_handle[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {free_error[*] free_count[*]}]
set_output_delay {*}$outside -min 0 [get_ports {free_error[*] free_count[*]}]

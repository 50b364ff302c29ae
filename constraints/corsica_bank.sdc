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
# the sub-bank macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Every bank port is registered in the bank and in the top's strip. An input
# may arrive at 40% of the period, except those that
# constraints/corsica_bank_budgets.sdc, read after this file at every stage
# and at sign-off, gives a later arrival by interface. An output must leave
# the bank within 25% of the period, which leaves 75% for the strip wiring and
# the top's register setup.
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

# write commands
set_input_delay {*}$outside -max $input_max [get_ports {write_enable[*] write_address[*] write_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {write_enable[*] write_address[*] write_data[*]}]

# read commands
set_input_delay {*}$outside -max $input_max [get_ports {read_enable[*] read_subbank[*] read_address[*]}]
set_input_delay {*}$outside -min 0 [get_ports {read_enable[*] read_subbank[*] read_address[*]}]

# read data
set_output_delay {*}$outside -max $output_max [get_ports {read_valid[*] read_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {read_valid[*] read_data[*]}]

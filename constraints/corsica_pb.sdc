set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 889 shift 10000} $mode]

# core clock
create_clock -name clk -period $period [get_ports clk]

# register-bus clock
# The divider's clock gate passes one high phase of clk in every two cycles,
# so the divided clock is high for a quarter of its period.
set divider_gate [get_cells -filter "ref_name =~ ICGx*" *clock_divider*]
if {[llength $divider_gate] != 1} {
  error "expected one clock gate in the clock divider, found [llength $divider_gate]"
}
set axi_clk_pin [get_pins -of_objects $divider_gate -filter "direction == output"]
if {$mode eq "func"} {
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_clk_pin
} else {
  # scan_en opens the gate in every cycle, and the timer derives no edge
  # through a gate whose test enable is constant, so the clock is declared.
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 $axi_clk_pin
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan mode
# The flow leaves scan_en free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# In shift mode the tester drives and samples every port at 100 MHz and
# takes 40% of the period each way, so the functional budgets give way to it.
set tester_budget [expr {0.4 * $period}]
proc budget {value} {
  global mode tester_budget
  if {$mode eq "shift"} {
    return $tester_budget
  }
  return $value
}

# ingress lanes and handle return
set_input_delay {*}$outside -max [budget 355] [get_ports {ingress_valid* ingress_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ingress_valid* ingress_data*}]
set_output_delay {*}$outside -max [budget 355] [get_ports ingress_ready*]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready*]
set_output_delay {*}$outside -max [budget 400] [get_ports {handle_valid* handle_id*}]
set_output_delay {*}$outside -min 0 [get_ports {handle_valid* handle_id*}]

# egress lanes and read data
set_input_delay {*}$outside -max [budget 445] [get_ports {egress_valid* egress_handle*}]
set_input_delay {*}$outside -min 0 [get_ports {egress_valid* egress_handle*}]
set_output_delay {*}$outside -max [budget 355] [get_ports egress_ready*]
set_output_delay {*}$outside -min 0 [get_ports egress_ready*]
set_output_delay {*}$outside -max [budget 355] [get_ports {read_valid* read_data*}]
set_output_delay {*}$outside -min 0 [get_ports {read_valid* read_data*}]

# clock phase
# The register-bus master decides within one core cycle whether to sample,
# so the phase has the budget of the other core outputs.
set_output_delay {*}$outside -max [budget 355] [get_ports axi_clk_phase]
set_output_delay {*}$outside -min 0 [get_ports axi_clk_phase]

# register bus
set bus_outside [at_mean_arrival axi_clk]
set bus_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$bus_outside -max [budget 890] $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max [budget 890] $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# scan
# The tester's budget holds in both modes. At the core rate it is the
# budget of the other core ports.
set_input_delay {*}$outside -max $tester_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# In the flow scan_en is timed at the core rate, although it only changes
# between shift and capture at the tester's 100 MHz. It gets the ten core
# cycles of one shift period there, with hold at the launching edge.
# The divided clock's registers count the same ten core cycles as five of
# its own, with both checks taken at the capturing clock.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
  set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks axi_clk]
}

# resets
# Both resets are asynchronous at the pins and enter two-stage
# synchronizers. Their wire to the first stage is bounded by a core cycle
# and has no hold requirement.
set reset_ports [get_ports {rst_n axi_rst_n}]
set_max_delay 889 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

module corsica_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic bus_reset_n,
  output logic axi_clk,
  output logic axi_clk_phase
);

  // Both resets asserted open the gate at every edge, so the register block
  // and its synchronizer are reset even though no divided clock runs. The
  // register-bus reset taken here is the one the block uses, so the block
  // never sees a core-rate edge outside reset. The toggle is cleared
  // meanwhile, so the first cycle after that state has the gate closed.
  logic joint_reset;
  (* keep *) logic toggle_q;
  logic gate_enable;

  assign joint_reset = !core_reset_n && !bus_reset_n;
  assign gate_enable = toggle_q || joint_reset;

  always_ff @(posedge clk) begin
    toggle_q <= !gate_enable;
  end

  corsica_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

  // phase output
  // A copy of the toggle drives the port, so the gate's enable and the pin
  // can be placed apart.
  (* keep *) logic phase_toggle_q;

  always_ff @(posedge clk) begin
    phase_toggle_q <= !gate_enable;
  end

  assign axi_clk_phase = phase_toggle_q || joint_reset;

endmodule

module corsica_reset_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_reset_n,
  output logic bus_reset_n
);

  corsica_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  logic bus_sync_reset_n;

  corsica_sync u_bus_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (bus_sync_reset_n)
  );

  // register-bus reset
  // One more stage on axi_clk lets the ready outputs be masked by the same
  // register that resets the block, and after a joint reset the block
  // leaves reset two core cycles after the divider restarts.
  logic bus_reset_n_q;

  always_ff @(posedge axi_clk) begin
    bus_reset_n_q <= bus_sync_reset_n;
  end

  assign bus_reset_n = bus_reset_n_q;

endmodule

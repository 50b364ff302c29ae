module corsica_reset_control (
  input  logic                             clk,
  input  logic                             axi_clk,
  input  logic                             rst_n,
  input  logic                             axi_rst_n,
  output logic                             core_reset_n,
  output logic [corsica_pkg::LANES-1:0]    loop_reset_n,
  output logic [corsica_pkg::LANES-1:0]    egress_reset_n,
  output logic [corsica_pkg::LANES-1:0]    handle_reset_n,
  output logic                             divider_core_reset_n,
  output logic                             bus_reset_n,
  output logic                             divider_bus_reset_n
);

  localparam int LANES = corsica_pkg::LANES;

  // core reset
  // One copy serves the divider, one each ingress lane's allocation request,
  // one each egress lane's holding buffer and one each lane's handle
  // registers. Each of them is timed against a port budget and would
  // otherwise wait for the whole reset tree.
  logic [3*LANES+1:0] core_copies;

  corsica_sync #(.COPIES(3 * LANES + 2)) u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_copies)
  );

  assign core_reset_n = core_copies[0];
  assign divider_core_reset_n = core_copies[1];
  assign loop_reset_n = core_copies[LANES+1:2];
  assign egress_reset_n = core_copies[2*LANES+1:LANES+2];
  assign handle_reset_n = core_copies[3*LANES+1:2*LANES+2];

  logic bus_sync_reset_n;

  corsica_sync u_bus_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (bus_sync_reset_n)
  );

  // register-bus reset
  // One more stage on axi_clk lets the ready outputs be masked by the same
  // register that resets the block, and after a joint reset the block
  // leaves reset two core cycles after the divider restarts. The divider
  // has its own copy of that stage.
  (* keep *) logic bus_reset_n_q;
  (* keep *) logic divider_bus_reset_n_q;

  always_ff @(posedge axi_clk) begin
    bus_reset_n_q <= bus_sync_reset_n;
    divider_bus_reset_n_q <= bus_sync_reset_n;
  end

  assign bus_reset_n = bus_reset_n_q;
  assign divider_bus_reset_n = divider_bus_reset_n_q;

endmodule

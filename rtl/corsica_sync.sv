module corsica_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              data_in,
  output logic [COPIES-1:0] data_out
);

  // Each copy is a two-stage synchronizer of its own, one for each group of
  // loads, so that no load waits behind the whole fan-out. Where the input
  // changes close to an edge, two copies can take it one edge apart.
  // Both stages are kept: without it synthesis merged the copies' equal
  // first stages into one flop that fed every second stage.
  for (genvar i = 0; i < COPIES; i++) begin : gen_copy
    (* keep *) logic first_q;
    (* keep *) logic second_q;

    always_ff @(posedge clk) begin
      first_q <= data_in;
      second_q <= first_q;
    end

    assign data_out[i] = second_q;
  end

endmodule

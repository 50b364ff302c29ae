module corsica_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= data_in;
    second_q <= first_q;
  end

  assign data_out = second_q;

endmodule

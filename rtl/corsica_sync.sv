module corsica_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              data_in,
  output logic [COPIES-1:0] data_out
);

  logic first_q;

  always_ff @(posedge clk) begin
    first_q <= data_in;
  end

  // The second stage is built as equal registers, one for each group of
  // loads, so that no load waits behind the whole fan-out. Each samples the
  // settled first stage, as a single second stage would.
  for (genvar i = 0; i < COPIES; i++) begin : gen_copy
    (* keep *) logic second_q;

    always_ff @(posedge clk) begin
      second_q <= first_q;
    end

    assign data_out[i] = second_q;
  end

endmodule

module corsica_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic        counter_clk;
  logic [31:0] count_q;

  corsica_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (increment || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!reset_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 32'd1;
    end
  end

  assign count = count_q;

endmodule

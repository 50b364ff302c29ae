`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int CYCLES = 2400;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every port but the clock and the scan ports is left open, so the
  // functional logic sees unknowns and only a working chain gives known bits.
  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = !clk;

  // pattern
  // Each chain gets its own 31-bit LFSR sequence, so that two chains joined
  // or swapped show a foreign pattern.
  logic [30:0] lfsr [CHAINS];
  string       trace_file;
  int          trace;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN_TB ERROR: no +trace= file");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'h0105_3d17 * chain;
    end

    // scan_out is sampled ahead of the new scan_in bit, half a cycle after
    // the rising edge, as a tester strobes it.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fwrite(trace, "%b ", scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      $fwrite(trace, "%b\n", scan_in);
    end
    $fclose(trace);
    $display("SCAN_TB DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule

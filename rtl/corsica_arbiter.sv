module corsica_arbiter (
  input  logic [3:0]  head_valid,
  input  logic [15:0] head_subbank,
  input  logic [63:0] head_select,
  output logic [3:0]  win,
  output logic [15:0] read_set
);

  localparam int LANES = corsica_pkg::LANES;

  // lower lane wins
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      win[l] = head_valid[l];
      for (int m = 0; m < l; m++) begin
        if (head_valid[m] && head_subbank[4*m +: 4] == head_subbank[4*l +: 4]) begin
          win[l] = 1'b0;
        end
      end
    end
  end

  // Every named sub-bank is read by exactly one lane, so the set needs no
  // winner and comes straight from the head registers.
  always_comb begin
    read_set = '0;
    for (int l = 0; l < LANES; l++) begin
      read_set = read_set | head_select[16*l +: 16];
    end
  end

endmodule

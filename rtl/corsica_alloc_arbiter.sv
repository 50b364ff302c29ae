module corsica_alloc_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] requests,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  // members served before the candidate when the previous grant went to previous
  function automatic logic [WIDTH-1:0] members_ahead(int previous, int candidate);
    logic [WIDTH-1:0] ahead;
    int distance;
    ahead = '0;
    distance = (candidate - previous - 1 + 2 * WIDTH) % WIDTH;
    for (int other = 0; other < WIDTH; other++) begin
      if ((other - previous - 1 + 2 * WIDTH) % WIDTH < distance) begin
        ahead[other] = 1'b1;
      end
    end
    return ahead;
  endfunction

  always_comb begin
    grant = '0;
    for (int candidate = 0; candidate < WIDTH; candidate++) begin
      for (int previous = 0; previous < WIDTH; previous++) begin
        if (last[previous] && requests[candidate] && (requests & members_ahead(previous, candidate)) == '0) begin
          grant[candidate] = 1'b1;
        end
      end
    end
  end

endmodule

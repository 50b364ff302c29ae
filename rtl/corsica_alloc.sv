module corsica_alloc
  import corsica_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [ALLOC_SCAN_CHAINS-1:0]         scan_in,
  output logic [ALLOC_SCAN_CHAINS-1:0]         scan_out,

  input  logic [LANES-1:0]                     request,
  input  logic [2**SUBBANK_BITS-1:0]           read_set,
  output logic [LANES-1:0]                     available,

  output logic [LANES-1:0]                     write_valid,
  output logic [LANES*SUBBANK_BITS-1:0]        write_subbank,
  output logic [LANES*ADDRESS_BITS-1:0]        write_address,

  input  logic [LANES-1:0]                     free_valid,
  input  logic [LANES*HANDLE_BITS-1:0]         free_handle,
  output logic [LANES-1:0]                     free_error,
  output logic [LANES*GROUP_COUNT_BITS-1:0]    free_count
);

  // scan is stitched after synthesis
  assign scan_out = '0;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // lane groups
  logic [LANES-1:0] group_bad_free [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_group
    logic [GROUP_SIZE-1:0] group_read_set;
    logic [MEMBER_BITS-1:0] write_member;

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_read_set
      assign group_read_set[member] = read_set[lane + LANES * member];
    end

    corsica_alloc_group #(
      .LANE (lane)
    ) u_group (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .request       (request[lane]),
      .read_set      (group_read_set),
      .available     (available[lane]),
      .write_valid   (write_valid[lane]),
      .write_member  (write_member),
      .write_address (write_address[lane*ADDRESS_BITS +: ADDRESS_BITS]),
      .free_valid    (free_valid),
      .free_handle   (free_handle),
      .bad_free      (group_bad_free[lane]),
      .free_count    (free_count[lane*GROUP_COUNT_BITS +: GROUP_COUNT_BITS])
    );

    assign write_subbank[lane*SUBBANK_BITS +: SUBBANK_BITS] = {write_member, (SUBBANK_BITS-MEMBER_BITS)'(lane)};
  end

  // frees of missing sub-banks
  // Below 16 sub-banks a handle can name a sub-bank that does not exist. No
  // sub-bank takes it, so it is flagged here in step with the lookup.
  logic [LANES-1:0] missing_subbank;

  if (SUBBANK_COUNT < 2 ** SUBBANK_BITS) begin : g_missing_subbank
    logic [LANES-1:0] missing_subbank_next;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        missing_subbank_next[lane] = free_valid[lane] && free_handle[lane*HANDLE_BITS+ADDRESS_BITS +: SUBBANK_BITS] >= SUBBANK_BITS'(SUBBANK_COUNT);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        missing_subbank <= '0;
      end else begin
        missing_subbank <= missing_subbank_next;
      end
    end
  end else begin : g_all_subbanks
    assign missing_subbank = '0;
  end

  // bad frees
  logic [LANES-1:0] bad_free;

  always_comb begin
    bad_free = missing_subbank;
    for (int lane = 0; lane < LANES; lane++) begin
      bad_free = bad_free | group_bad_free[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_error <= '0;
    end else begin
      free_error <= bad_free;
    end
  end

endmodule

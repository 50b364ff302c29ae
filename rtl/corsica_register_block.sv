module corsica_register_block (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        scan_en,
  input  logic        core_reset_n,
  input  logic        bus_reset_n,
  input  logic        axi_clk_phase,

  input  logic [3:0]  accepted_event,
  input  logic [3:0]  waited_event,
  input  logic [3:0]  read_event,
  input  logic [3:0]  lost_event,
  input  logic [3:0]  bad_free_event,
  input  logic [43:0] free_count,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  localparam int LANES = corsica_pkg::LANES;
  localparam int COUNT_BITS = corsica_pkg::GROUP_COUNT_BITS;
  localparam int LANE_COUNTERS = 5;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // counters
  logic [31:0] counter_value [LANES][LANE_COUNTERS];

  for (genvar i = 0; i < LANES; i++) begin : gen_lane_counters
    logic [LANE_COUNTERS-1:0] lane_event;
    logic [31:0]              lane_count [LANE_COUNTERS];

    assign lane_event = {bad_free_event[i], lost_event[i], read_event[i], waited_event[i], accepted_event[i]};

    for (genvar k = 0; k < LANE_COUNTERS; k++) begin : gen_counter
      corsica_counter u_counter (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .scan_en   (scan_en),
        .increment (lane_event[k]),
        .count     (lane_count[k])
      );

      assign counter_value[i][k] = lane_count[k];
    end
  end

  // address decode
  logic [9:0] write_word;
  logic [9:0] read_word;

  assign write_word = s_axi_awaddr[11:2];

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_status(input logic [9:0] word);
    return word == 10'h000;
  endfunction

  function automatic logic is_threshold(input logic [9:0] word);
    return word[9:2] == 8'h01;
  endfunction

  function automatic logic is_free_count(input logic [9:0] word);
    return word[9:2] == 8'h02;
  endfunction

  function automatic logic is_counter(input logic [9:0] word);
    return word[9:5] == 5'b00010 && word[2:0] < 3'(LANE_COUNTERS);
  endfunction

  function automatic logic is_register(input logic [9:0] word);
    return is_status(word) || is_threshold(word) || is_free_count(word) || is_counter(word);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // write channel
  logic write_ready_q;
  logic write_taken;
  logic bvalid_q;
  logic [1:0] bresp_q;

  assign s_axi_awready = write_ready_q && bus_reset_n;
  assign s_axi_wready = write_ready_q && bus_reset_n;
  assign write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready;

  always_ff @(posedge axi_clk) begin
    if (!bus_reset_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESPONSE_OKAY;
    end else begin
      write_ready_q <= s_axi_awvalid && s_axi_wvalid && !write_ready_q && !bvalid_q;
      bvalid_q <= write_taken || (bvalid_q && !s_axi_bready);
      if (write_taken) begin
        bresp_q <= is_register(write_word) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

  assign s_axi_bvalid = bvalid_q && bus_reset_n;
  assign s_axi_bresp = bresp_q;

  // thresholds
  logic [COUNT_BITS-1:0] threshold_q [LANES];

  for (genvar g = 0; g < LANES; g++) begin : gen_threshold
    logic                  threshold_write;
    logic                  threshold_clk;
    logic [COUNT_BITS-1:0] value_q;

    assign threshold_write = write_taken && is_threshold(write_word) && write_word[1:0] == 2'(g);

    corsica_clock_gate u_threshold_gate (
      .clk       (axi_clk),
      .enable    (threshold_write || !bus_reset_n),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!bus_reset_n) begin
        value_q <= '0;
      end else begin
        if (s_axi_wstrb[0]) begin
          value_q[7:0] <= s_axi_wdata[7:0];
        end
        if (s_axi_wstrb[1]) begin
          value_q[COUNT_BITS-1:8] <= s_axi_wdata[COUNT_BITS-1:8];
        end
      end
    end

    assign threshold_q[g] = value_q;
  end

  // status clear
  // The clear is held for one divided cycle and acts in its last core cycle.
  logic [LANES-1:0] status_clear_q;

  always_ff @(posedge axi_clk) begin
    if (!bus_reset_n) begin
      status_clear_q <= '0;
    end else if (write_taken && is_status(write_word) && s_axi_wstrb[0]) begin
      status_clear_q <= s_axi_wdata[LANES-1:0];
    end else begin
      status_clear_q <= '0;
    end
  end

  // status
  logic [LANES-1:0] below_q;
  logic [LANES-1:0] status_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      below_q <= '0;
      status_q <= '0;
    end else begin
      for (int g = 0; g < LANES; g++) begin
        below_q[g] <= free_count[COUNT_BITS*g +: COUNT_BITS] < threshold_q[g];
      end
      status_q <= below_q | (status_q & ~(status_clear_q & {LANES{axi_clk_phase}}));
    end
  end

  // read channel
  logic        read_ready_q;
  logic        read_taken;
  logic        rvalid_q;
  logic        read_clk;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [31:0] read_value;

  assign s_axi_arready = read_ready_q && bus_reset_n;
  assign read_taken = s_axi_arvalid && s_axi_arready;

  // read address
  // s_axi_arready rises one cycle after s_axi_arvalid, and the address must
  // stay stable until the handshake, so it is registered in that first cycle
  // and the read multiplexer starts from a register.
  logic       read_address_load;
  logic [9:0] read_word_q;

  assign read_address_load = s_axi_arvalid && !read_ready_q && !rvalid_q;

  always_ff @(posedge axi_clk) begin
    if (read_address_load) begin
      read_word_q <= s_axi_araddr[11:2];
    end
  end

  assign read_word = read_word_q;

  always_comb begin
    read_value = '0;
    if (is_status(read_word)) begin
      read_value[LANES-1:0] = status_q;
    end
    if (is_threshold(read_word)) begin
      read_value[COUNT_BITS-1:0] = threshold_q[read_word[1:0]];
    end
    if (is_free_count(read_word)) begin
      read_value[COUNT_BITS-1:0] = free_count[COUNT_BITS*read_word[1:0] +: COUNT_BITS];
    end
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < LANE_COUNTERS; k++) begin
        if (is_counter(read_word) && read_word[4:3] == 2'(i) && read_word[2:0] == 3'(k)) begin
          read_value = counter_value[i][k];
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!bus_reset_n) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESPONSE_OKAY;
    end else begin
      read_ready_q <= read_address_load;
      rvalid_q <= read_taken || (rvalid_q && !s_axi_rready);
      if (read_taken) begin
        rresp_q <= is_register(read_word) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
    end
  end

  corsica_clock_gate u_read_gate (
    .clk       (axi_clk),
    .enable    (read_taken),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= read_value;
  end

  assign s_axi_rvalid = rvalid_q && bus_reset_n;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;

endmodule

module corsica_pb (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  output logic          axi_clk_phase,

  input  logic [3:0]    ingress_valid,
  input  logic [1023:0] ingress_data,
  output logic [3:0]    ingress_ready,

  output logic [3:0]    handle_valid,
  output logic [47:0]   handle_id,

  input  logic [3:0]    egress_valid,
  input  logic [47:0]   egress_handle,
  output logic [3:0]    egress_ready,

  output logic [3:0]    read_valid,
  output logic [1023:0] read_data,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [corsica_pkg::SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [corsica_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int LANES = corsica_pkg::LANES;
  localparam int BANKS = corsica_pkg::BANKS;
  localparam int SUBBANKS = corsica_pkg::SUBBANKS;
  localparam int SUBBANK_COUNT = corsica_pkg::SUBBANK_COUNT;
  localparam int CELL_BITS = corsica_pkg::CELL_BITS;
  localparam int ADDRESS_BITS = corsica_pkg::ADDRESS_BITS;
  localparam int HANDLE_BITS = corsica_pkg::HANDLE_BITS;
  localparam int BANK_CHAINS = corsica_pkg::BANK_SCAN_CHAINS;
  localparam int ALLOC_CHAINS = corsica_pkg::ALLOC_SCAN_CHAINS;
  localparam int ALLOC_CHAIN_BASE = BANKS * BANK_CHAINS;
  localparam int TOP_CHAIN_BASE = ALLOC_CHAIN_BASE + ALLOC_CHAINS;

  // clocks and resets
  logic             core_reset_n;
  logic [LANES-1:0] loop_reset_n;
  logic [LANES-1:0] egress_reset_n;
  logic [LANES-1:0] handle_reset_n;
  logic             divider_core_reset_n;
  logic             bus_reset_n;
  logic             divider_bus_reset_n;
  logic             axi_clk;

  corsica_reset_control u_reset_control (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (rst_n),
    .axi_rst_n            (axi_rst_n),
    .core_reset_n         (core_reset_n),
    .loop_reset_n         (loop_reset_n),
    .egress_reset_n       (egress_reset_n),
    .handle_reset_n       (handle_reset_n),
    .divider_core_reset_n (divider_core_reset_n),
    .bus_reset_n          (bus_reset_n),
    .divider_bus_reset_n  (divider_bus_reset_n)
  );

  corsica_clock_divider u_clock_divider (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_reset_n     (divider_core_reset_n),
    .bus_reset_n      (divider_bus_reset_n),
    .axi_clk          (axi_clk),
    .axi_clk_phase    (axi_clk_phase)
  );

  // ingress lanes and handle return
  logic [LANES-1:0]             request;
  logic [LANES-1:0]             available;
  logic [LANES*CELL_BITS-1:0]   lane_write_data;
  logic [LANES-1:0]             write_valid;
  logic [4*LANES-1:0]           write_subbank;
  logic [ADDRESS_BITS*LANES-1:0] write_address;
  logic [LANES-1:0]             accepted_event;
  logic [LANES-1:0]             waited_event;

  for (genvar i = 0; i < LANES; i++) begin : gen_ingress
    corsica_ingress_lane u_ingress_lane (
      .clk            (clk),
      .reset_n        (core_reset_n),
      .loop_reset_n   (loop_reset_n[i]),
      .handle_reset_n (handle_reset_n[i]),
      .scan_en        (scan_en),
      .ingress_valid  (ingress_valid[i]),
      .ingress_data   (ingress_data[CELL_BITS*i +: CELL_BITS]),
      .ingress_ready  (ingress_ready[i]),
      .request        (request[i]),
      .available      (available[i]),
      .write_data     (lane_write_data[CELL_BITS*i +: CELL_BITS]),
      .write_valid    (write_valid[i]),
      .write_subbank  (write_subbank[4*i +: 4]),
      .write_address  (write_address[ADDRESS_BITS*i +: ADDRESS_BITS]),
      .handle_valid   (handle_valid[i]),
      .handle_id      (handle_id[HANDLE_BITS*i +: HANDLE_BITS]),
      .accepted_event (accepted_event[i]),
      .waited_event   (waited_event[i])
    );
  end

  // egress lanes
  logic [LANES-1:0]             head_valid;
  logic [4*LANES-1:0]           head_subbank;
  logic [16*LANES-1:0]          head_select;
  logic [LANES-1:0]             win;
  logic [15:0]                  read_set;
  logic [BANKS-1:0]             lane_read_enable [LANES];
  logic [2*LANES-1:0]           read_subbank;
  logic [ADDRESS_BITS*LANES-1:0] read_address;
  logic [LANES-1:0]             read_void;
  logic [LANES-1:0]             free_valid;
  logic [HANDLE_BITS*LANES-1:0] free_handle;
  logic [LANES-1:0]             read_event;
  logic [LANES-1:0]             lost_event;

  for (genvar l = 0; l < LANES; l++) begin : gen_egress
    corsica_egress_lane #(
      .FIRST_LANE (l == 0)
    ) u_egress_lane (
      .clk           (clk),
      .reset_n       (egress_reset_n[l]),
      .scan_en       (scan_en),
      .egress_valid  (egress_valid[l]),
      .egress_handle (egress_handle[HANDLE_BITS*l +: HANDLE_BITS]),
      .egress_ready  (egress_ready[l]),
      .head_valid    (head_valid[l]),
      .head_subbank  (head_subbank[4*l +: 4]),
      .head_select   (head_select[16*l +: 16]),
      .win           (win[l]),
      .read_enable   (lane_read_enable[l]),
      .read_subbank  (read_subbank[2*l +: 2]),
      .read_address  (read_address[ADDRESS_BITS*l +: ADDRESS_BITS]),
      .read_void     (read_void[l]),
      .free_valid    (free_valid[l]),
      .free_handle   (free_handle[HANDLE_BITS*l +: HANDLE_BITS]),
      .read_event    (read_event[l]),
      .lost_event    (lost_event[l])
    );
  end

  corsica_arbiter u_arbiter (
    .head_valid   (head_valid),
    .head_subbank (head_subbank),
    .head_select  (head_select),
    .win          (win),
    .read_set     (read_set)
  );

  // allocator
  logic [LANES-1:0]     free_error;
  logic [11*LANES-1:0]  free_count;

  corsica_alloc u_alloc (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[ALLOC_CHAIN_BASE +: ALLOC_CHAINS]),
    .scan_out      (scan_out[ALLOC_CHAIN_BASE +: ALLOC_CHAINS]),
    .request       (request),
    .read_set      (read_set),
    .available     (available),
    .write_valid   (write_valid),
    .write_subbank (write_subbank),
    .write_address (write_address),
    .free_valid    (free_valid),
    .free_handle   (free_handle),
    .free_error    (free_error),
    .free_count    (free_count)
  );

  // bank write ports
  // Sub-bank s is index s mod SUBBANKS of bank s / SUBBANKS and belongs to
  // lane s mod 4. Every bank sees all four lanes' data.
  logic [SUBBANKS-1:0]              bank_write_enable [BANKS];
  logic [ADDRESS_BITS*SUBBANKS-1:0] bank_write_address [BANKS];
  logic [CELL_BITS*SUBBANKS-1:0]    bank_write_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_write_port
    for (genvar j = 0; j < SUBBANKS; j++) begin : gen_subbank
      localparam int S = SUBBANKS * b + j;
      localparam int LANE = S % LANES;

      assign bank_write_enable[b][j] = write_valid[LANE] && write_subbank[4*LANE +: 4] == 4'(S);
      assign bank_write_address[b][ADDRESS_BITS*j +: ADDRESS_BITS] = write_address[ADDRESS_BITS*LANE +: ADDRESS_BITS];
      assign bank_write_data[b][CELL_BITS*j +: CELL_BITS] = lane_write_data[CELL_BITS*LANE +: CELL_BITS];
    end
  end

  // banks
  logic [4*BANKS-1:0]    bank_read_valid;
  logic [1024*BANKS-1:0] bank_read_data;

  logic [LANES-1:0]      bank_read_enable [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_read_port
    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign bank_read_enable[b][l] = lane_read_enable[l][b];
    end
  end

  corsica_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: BANK_CHAINS]),
    .scan_out      (scan_out[0 +: BANK_CHAINS]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (bank_read_enable[0]),
    .read_subbank  (read_subbank),
    .read_address  (read_address),
    .read_valid    (bank_read_valid[0 +: 4]),
    .read_data     (bank_read_data[0 +: 1024])
  );

  corsica_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[BANK_CHAINS +: BANK_CHAINS]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (bank_read_enable[1]),
    .read_subbank  (read_subbank),
    .read_address  (read_address),
    .read_valid    (bank_read_valid[4 +: 4]),
    .read_data     (bank_read_data[1024 +: 1024])
  );

  corsica_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .read_enable   (bank_read_enable[2]),
    .read_subbank  (read_subbank),
    .read_address  (read_address),
    .read_valid    (bank_read_valid[8 +: 4]),
    .read_data     (bank_read_data[2048 +: 1024])
  );

  corsica_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .read_enable   (bank_read_enable[3]),
    .read_subbank  (read_subbank),
    .read_address  (read_address),
    .read_valid    (bank_read_valid[12 +: 4]),
    .read_data     (bank_read_data[3072 +: 1024])
  );

  // read combine
  corsica_read_combine u_read_combine (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .bank_valid (bank_read_valid),
    .bank_data  (bank_read_data),
    .read_void  (read_void),
    .read_valid (read_valid),
    .read_data  (read_data)
  );

  // register block
  corsica_register_block u_register_block (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .scan_en        (scan_en),
    .core_reset_n   (core_reset_n),
    .bus_reset_n    (bus_reset_n),
    .axi_clk_phase  (axi_clk_phase),
    .accepted_event (accepted_event),
    .waited_event   (waited_event),
    .read_event     (read_event),
    .lost_event     (lost_event),
    .bad_free_event (free_error),
    .free_count     (free_count),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // top chains are stitched after synthesis
  assign scan_out[corsica_pkg::SCAN_CHAINS-1:TOP_CHAIN_BASE] = '0;

  // one reader per sub-bank
  // The check holds from the first reset on, since a simulation may start
  // from random state. In scan shift every clock gate is open and the state
  // that it checks has no meaning, so it is off while scan_en is high and
  // from then until the next reset. The flag drives nothing but the check.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen_q <= 1'b0;
    end else if (!core_reset_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset_n && reset_seen_q && !scan_en) begin
      for (int l = 0; l < LANES; l++) begin
        for (int m = 0; m < l; m++) begin
          assert (!(win[l] && win[m] && head_subbank[4*l +: 4] == head_subbank[4*m +: 4]))
            else $error("egress lanes %0d and %0d both won one sub-bank", m, l);
        end
      end
    end
  end

endmodule

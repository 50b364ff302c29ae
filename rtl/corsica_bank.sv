module corsica_bank #(
  parameter int SUBBANKS = corsica_pkg::SUBBANKS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              scan_out,

  input  logic [SUBBANKS-1:0]     write_enable,
  input  logic [8*SUBBANKS-1:0]   write_address,
  input  logic [256*SUBBANKS-1:0] write_data,

  input  logic [3:0]              read_enable,
  input  logic [7:0]              read_subbank,
  input  logic [31:0]             read_address,

  output logic [3:0]              read_valid,
  output logic [1023:0]           read_data
);

  localparam int LANES = corsica_pkg::LANES;
  localparam int CELL_BITS = corsica_pkg::CELL_BITS;
  localparam int ADDRESS_BITS = corsica_pkg::ADDRESS_BITS;
  localparam int HALF_BITS = CELL_BITS / 2;

  // scan is stitched after synthesis
  assign scan_out = '0;

  // reset register
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // The checks hold from the first reset of at least four cycles, the
  // interface's shortest. From random state the top's reset synchronizer can
  // pass a short low pulse before the real reset, while the top's registers
  // are still random. In scan shift every clock gate is open and the state
  // that they check has no meaning, so they are off while scan_en is high
  // and from then until the next such reset. The flags drive nothing but the
  // checks, so synthesis drops them.
  logic [1:0] reset_cycles_q = '0;
  logic       reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n_q) begin
      reset_cycles_q <= '0;
    end else if (reset_cycles_q != 2'd3) begin
      reset_cycles_q <= reset_cycles_q + 2'd1;
    end
    if (scan_en) begin
      reset_seen_q <= 1'b0;
    end else if (!reset_n_q && reset_cycles_q == 2'd3) begin
      reset_seen_q <= 1'b1;
    end
  end

  // write command registers
  logic [SUBBANKS-1:0]     write_enable_q;
  logic [ADDRESS_BITS-1:0] write_address_q [SUBBANKS];
  logic [CELL_BITS-1:0]    write_data_q [SUBBANKS];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  for (genvar j = 0; j < SUBBANKS; j++) begin : gen_write_command
    logic                    write_clk;
    logic [ADDRESS_BITS-1:0] address_q;
    logic [CELL_BITS-1:0]    data_q;

    corsica_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_enable[j]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      address_q <= write_address[ADDRESS_BITS*j +: ADDRESS_BITS];
      data_q <= write_data[CELL_BITS*j +: CELL_BITS];
    end

    assign write_address_q[j] = address_q;
    assign write_data_q[j] = data_q;
  end

  // read command registers
  logic [LANES-1:0]        read_enable_q;
  logic [1:0]              read_subbank_q [LANES];
  logic [ADDRESS_BITS-1:0] read_address_q [LANES];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_enable_q <= '0;
    end else begin
      read_enable_q <= read_enable;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_read_command
    logic                    command_clk;
    logic [1:0]              subbank_q;
    logic [ADDRESS_BITS-1:0] address_q;

    corsica_clock_gate u_command_gate (
      .clk       (clk),
      .enable    (read_enable[l]),
      .scan_en   (scan_en),
      .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
      subbank_q <= read_subbank[2*l +: 2];
      address_q <= read_address[ADDRESS_BITS*l +: ADDRESS_BITS];
    end

    assign read_subbank_q[l] = subbank_q;
    assign read_address_q[l] = address_q;
  end

  // read decode
  logic [SUBBANKS-1:0] read_hit [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < SUBBANKS; j++) begin
        read_hit[l][j] = read_enable_q[l] && (read_subbank_q[l] == 2'(j));
      end
    end
  end

  // sub-bank macros
  logic [CELL_BITS-1:0] macro_data [SUBBANKS];

  for (genvar j = 0; j < SUBBANKS; j++) begin : gen_subbank
    logic                    read_active;
    logic                    macro_enable;
    logic [ADDRESS_BITS-1:0] read_address_selected;
    logic [ADDRESS_BITS-1:0] macro_address;

    always_comb begin
      read_active = 1'b0;
      read_address_selected = '0;
      for (int l = 0; l < LANES; l++) begin
        read_active = read_active | read_hit[l][j];
        read_address_selected = read_address_selected | (read_address_q[l] & {ADDRESS_BITS{read_hit[l][j]}});
      end
    end

    assign macro_enable = write_enable_q[j] | read_active;
    assign macro_address = write_enable_q[j] ? write_address_q[j] : read_address_selected;

    corsica_cell_ram u_ram_low (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (write_enable_q[j]),
      .address      (macro_address),
      .write_data   (write_data_q[j][HALF_BITS-1:0]),
      .read_data    (macro_data[j][HALF_BITS-1:0])
    );

    corsica_cell_ram u_ram_high (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (write_enable_q[j]),
      .address      (macro_address),
      .write_data   (write_data_q[j][CELL_BITS-1:HALF_BITS]),
      .read_data    (macro_data[j][CELL_BITS-1:HALF_BITS])
    );

    // the allocator keeps writes off the sub-banks being read
    always_ff @(posedge clk) begin
      if (reset_n_q && reset_seen_q && !scan_en) begin
        assert (!(write_enable_q[j] && read_active))
          else $error("read and write on sub-bank %0d", j);
        assert ($countones({read_hit[3][j], read_hit[2][j], read_hit[1][j], read_hit[0][j]}) <= 1)
          else $error("two lanes read sub-bank %0d", j);
      end
    end
  end

  // lane select registers
  logic [SUBBANKS-1:0] lane_select_q [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!reset_n_q) begin
        lane_select_q[l] <= '0;
      end else begin
        lane_select_q[l] <= read_hit[l];
      end
    end
  end

  // output registers
  // Only a selected sub-bank had its chip enable high, so the AND-OR never
  // passes the unknown data that a macro gives after an idle cycle.
  logic [LANES-1:0] read_valid_q;

  for (genvar l = 0; l < LANES; l++) begin : gen_output
    logic [SUBBANKS-1:0]  lane_select;
    logic                 lane_valid;
    logic [CELL_BITS-1:0] lane_data;
    logic                 output_enable;
    logic                 output_clk;
    logic [CELL_BITS-1:0] read_data_q;

    assign lane_select = lane_select_q[l] & {SUBBANKS{reset_n_q}};
    assign lane_valid = |lane_select;

    always_comb begin
      lane_data = '0;
      for (int j = 0; j < SUBBANKS; j++) begin
        lane_data = lane_data | (macro_data[j] & {CELL_BITS{lane_select[j]}});
      end
    end

    // The gate's enable comes from registers alone. The gate's clock arrives
    // well ahead of the registers' clock, so an enable decoded through the
    // reset register's fan-out missed setup there. The register holds the
    // value that lane_valid | !reset_n_q takes in the next cycle.
    logic select_enable_q;

    always_ff @(posedge clk) begin
      select_enable_q <= !rst_n | (reset_n_q & (|read_hit[l]));
    end

    assign output_enable = select_enable_q | read_valid_q[l];

    corsica_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (output_enable),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      read_data_q <= lane_data;
    end

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        read_valid_q[l] <= 1'b0;
      end else begin
        read_valid_q[l] <= lane_valid;
      end
    end

    assign read_data[CELL_BITS*l +: CELL_BITS] = read_data_q;
  end

  assign read_valid = read_valid_q;

endmodule

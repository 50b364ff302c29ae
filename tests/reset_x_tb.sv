`timescale 1ns/1ps

module reset_x_tb;

  localparam real HALF_NS = 0.4445;
  localparam real SETTLE_NS = 0.1;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int CELLS_PER_LANE = 8;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int ERROR_PRINTS = 20;

  // ports
  logic          clk = 1'b0;
  logic          rst_n;
  logic          axi_rst_n;
  logic          axi_clk_phase;
  logic [3:0]    ingress_valid;
  logic [1023:0] ingress_data;
  logic [3:0]    ingress_ready;
  logic [3:0]    handle_valid;
  logic [47:0]   handle_id;
  logic [3:0]    egress_valid;
  logic [47:0]   egress_handle;
  logic [3:0]    egress_ready;
  logic [3:0]    read_valid;
  logic [1023:0] read_data;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;

  corsica_pb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_clk_phase  (axi_clk_phase),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .ingress_ready  (ingress_ready),
    .handle_valid   (handle_valid),
    .handle_id      (handle_id),
    .egress_valid   (egress_valid),
    .egress_handle  (egress_handle),
    .egress_ready   (egress_ready),
    .read_valid     (read_valid),
    .read_data      (read_data),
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
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always begin
    #(HALF_NS) clk = 1'b1;
    #(HALF_NS) clk = 1'b0;
  end

  int cycle = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("RESET_X ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // control outputs
  // scan_out is left out: the chains are stitched after synthesis and the
  // RTL ties every chain output low.
  localparam int CONTROLS = 12;

  string control_name [CONTROLS] = '{"ingress_ready", "handle_valid", "egress_ready", "read_valid",
                                     "axi_clk_phase", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                     "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};
  int unknown_cycles [CONTROLS];
  int unknown_first [CONTROLS];
  int unknown_last [CONTROLS];
  bit [CONTROLS-1:0] unknown_before = '0;

  function automatic bit [CONTROLS-1:0] unknown_controls();
    bit [CONTROLS-1:0] flags;
    flags[0] = $isunknown(ingress_ready);
    flags[1] = $isunknown(handle_valid);
    flags[2] = $isunknown(egress_ready);
    flags[3] = $isunknown(read_valid);
    flags[4] = $isunknown(axi_clk_phase);
    flags[5] = $isunknown(s_axi_awready);
    flags[6] = $isunknown(s_axi_wready);
    flags[7] = $isunknown(s_axi_bvalid);
    flags[8] = $isunknown(s_axi_bresp);
    flags[9] = $isunknown(s_axi_arready);
    flags[10] = $isunknown(s_axi_rvalid);
    flags[11] = $isunknown(s_axi_rresp);
    return flags;
  endfunction

  task automatic check_controls();
    bit [CONTROLS-1:0] flags;
    flags = unknown_controls();
    for (int k = 0; k < CONTROLS; k++) begin
      if (flags[k]) begin
        if (unknown_cycles[k] == 0) begin
          unknown_first[k] = cycle;
        end
        unknown_cycles[k]++;
        unknown_last[k] = cycle;
        if (!unknown_before[k]) begin
          fail($sformatf("%s unknown", control_name[k]));
        end
      end else if (unknown_before[k]) begin
        $display("RESET_X cycle %0d: %s known again", cycle, control_name[k]);
      end
    end
    unknown_before = flags;
  endtask

  // per-cycle checks
  bit checking = 1'b0;
  bit after_axi_edge = 1'b0;
  logic phase_seen;
  logic awready_seen;
  logic bvalid_seen;
  logic [1:0] bresp_seen;
  logic arready_seen;
  logic rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0] rresp_seen;
  logic [3:0] ingress_ready_seen;
  logic [3:0] egress_ready_seen;
  logic [3:0] handle_seen;
  logic [47:0] handle_id_seen;
  logic [3:0] read_seen;
  logic [1023:0] read_data_seen;

  task automatic step();
    phase_seen = axi_clk_phase;
    awready_seen = s_axi_awready;
    bvalid_seen = s_axi_bvalid;
    bresp_seen = s_axi_bresp;
    arready_seen = s_axi_arready;
    rvalid_seen = s_axi_rvalid;
    rdata_seen = s_axi_rdata;
    rresp_seen = s_axi_rresp;
    ingress_ready_seen = ingress_ready;
    egress_ready_seen = egress_ready;
    @(posedge clk);
    #(SETTLE_NS);
    cycle++;
    after_axi_edge = phase_seen === 1'b1;
    handle_seen = handle_valid;
    handle_id_seen = handle_id;
    read_seen = read_valid;
    read_data_seen = read_data;

    if (checking) begin
      check_controls();
      for (int i = 0; i < 4; i++) begin
        if (handle_valid[i] === 1'b0 && handle_id[12*i +: 12] !== 12'd0) begin
          fail($sformatf("handle_id lane %0d is %h while handle_valid is low", i, handle_id[12*i +: 12]));
        end
        if (read_valid[i] === 1'b0 && read_data[256*i +: 256] !== 256'd0) begin
          fail($sformatf("read_data lane %0d is not zero while read_valid is low", i));
        end
      end
    end
    if (cycle > TIMEOUT_CYCLES) begin
      $display("RESET_X FAIL watchdog at cycle %0d", cycle);
      $fatal(1);
    end
  endtask

  // register bus
  task automatic axi_edge();
    step();
    while (!after_axi_edge) begin
      step();
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      axi_edge();
    end while (arready_seen !== 1'b1);
    s_axi_arvalid = 1'b0;
    while (rvalid_seen !== 1'b1) begin
      axi_edge();
    end
    data = rdata_seen;
    if (rresp_seen !== 2'b00) begin
      fail($sformatf("read of %h returned response %b", address, rresp_seen));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of %h returned unknown data %h", address, data));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      axi_edge();
    end while (awready_seen !== 1'b1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (bvalid_seen !== 1'b1) begin
      axi_edge();
    end
    if (bresp_seen !== 2'b00) begin
      fail($sformatf("write of %h returned response %b", address, bresp_seen));
    end
  endtask

  // cells
  logic [255:0] cell_data [4][CELLS_PER_LANE];
  logic [11:0]  cell_handle [4][CELLS_PER_LANE];
  int           handles_seen [4];
  int           reads_seen [4];

  function automatic logic [255:0] make_cell(input int lane, input int index);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32*w +: 32] = 32'h9E3779B9 * (lane * 64 + index * 8 + w + 1);
    end
    return value;
  endfunction

  task automatic collect_handles();
    for (int i = 0; i < 4; i++) begin
      if (handle_seen[i] === 1'b1) begin
        if (handles_seen[i] < CELLS_PER_LANE) begin
          cell_handle[i][handles_seen[i]] = handle_id_seen[12*i +: 12];
          if ($isunknown(handle_id_seen[12*i +: 12])) begin
            fail($sformatf("unknown handle on lane %0d", i));
          end
        end else begin
          fail($sformatf("extra handle on lane %0d", i));
        end
        handles_seen[i]++;
      end
    end
  endtask

  task automatic collect_reads();
    for (int l = 0; l < 4; l++) begin
      if (read_seen[l] === 1'b1) begin
        int lane;
        lane = (l + 3) % 4;
        if (reads_seen[l] >= CELLS_PER_LANE) begin
          fail($sformatf("extra read on lane %0d", l));
        end else if (read_data_seen[256*l +: 256] !== cell_data[lane][reads_seen[l]]) begin
          fail($sformatf("read on lane %0d of handle %h returned %h", l, cell_handle[lane][reads_seen[l]],
                         read_data_seen[256*l +: 256]));
        end
        reads_seen[l]++;
      end
    end
  endtask

  // sequence
  logic [31:0] value;
  int offered [4];
  int presented [4];

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ingress_valid = '0;
    ingress_data = '0;
    egress_valid = '0;
    egress_handle = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // joint reset at the minimum length
    // The core-side outputs are low from the second edge with rst_n low. The
    // register bus is only checked from the sixth edge, because its
    // synchronizer runs on axi_clk, whose phase is unknown until the joint
    // state is reached.
    for (int n = 1; n <= RESET_CYCLES; n++) begin
      step();
      if (cycle >= 2 && {ingress_ready, egress_ready, handle_valid, read_valid} !== 16'd0) begin
        fail($sformatf("core outputs not low in reset: ingress_ready %b egress_ready %b handle_valid %b read_valid %b",
                       ingress_ready, egress_ready, handle_valid, read_valid));
      end
      if (cycle >= 6 && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'd0) begin
        fail("register-bus outputs not low in reset");
      end
      if (cycle >= 6 && axi_clk_phase !== 1'b1) begin
        fail($sformatf("axi_clk_phase %b during the joint reset", axi_clk_phase));
      end
    end
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;

    // idle
    for (int n = 0; n < IDLE_CYCLES; n++) begin
      step();
    end
    if (ingress_ready !== 4'hF || egress_ready !== 4'hF) begin
      fail($sformatf("ports not ready after the idle period: ingress_ready %b egress_ready %b", ingress_ready, egress_ready));
    end

    // register bus
    axi_read(12'h020, value);
    if (value !== 32'd1024) begin
      fail($sformatf("FREE_COUNT[0] reads %0d", value));
    end
    axi_write(12'h014, 32'd100);
    axi_read(12'h014, value);
    if (value !== 32'd100) begin
      fail($sformatf("THRESHOLD[1] reads %0d after writing 100", value));
    end

    // cells on every lane
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < CELLS_PER_LANE; k++) begin
        cell_data[i][k] = make_cell(i, k);
      end
      offered[i] = 0;
      handles_seen[i] = 0;
      reads_seen[i] = 0;
      presented[i] = 0;
    end
    step();
    while (offered[0] + offered[1] + offered[2] + offered[3] < 4 * CELLS_PER_LANE) begin
      for (int i = 0; i < 4; i++) begin
        if (offered[i] < CELLS_PER_LANE) begin
          ingress_valid[i] = 1'b1;
          ingress_data[256*i +: 256] = cell_data[i][offered[i]];
        end else begin
          ingress_valid[i] = 1'b0;
          ingress_data[256*i +: 256] = '0;
        end
      end
      step();
      collect_handles();
      for (int i = 0; i < 4; i++) begin
        if (ingress_valid[i] && ingress_ready_seen[i] === 1'b1) begin
          offered[i]++;
        end
      end
    end
    ingress_valid = '0;
    ingress_data = '0;
    for (int n = 0; n < 8; n++) begin
      step();
      collect_handles();
    end
    for (int i = 0; i < 4; i++) begin
      if (handles_seen[i] != CELLS_PER_LANE) begin
        fail($sformatf("lane %0d returned %0d handles for %0d cells", i, handles_seen[i], CELLS_PER_LANE));
      end
    end

    // read back, egress lane l reads the cells of ingress lane l-1
    while (presented[0] + presented[1] + presented[2] + presented[3] < 4 * CELLS_PER_LANE) begin
      for (int l = 0; l < 4; l++) begin
        if (presented[l] < CELLS_PER_LANE) begin
          egress_valid[l] = 1'b1;
          egress_handle[12*l +: 12] = cell_handle[(l + 3) % 4][presented[l]];
        end else begin
          egress_valid[l] = 1'b0;
          egress_handle[12*l +: 12] = '0;
        end
      end
      step();
      collect_reads();
      for (int l = 0; l < 4; l++) begin
        if (egress_valid[l] && egress_ready_seen[l] === 1'b1) begin
          presented[l]++;
        end
      end
    end
    egress_valid = '0;
    egress_handle = '0;
    for (int n = 0; n < 40; n++) begin
      step();
      collect_reads();
    end
    for (int l = 0; l < 4; l++) begin
      if (reads_seen[l] != CELLS_PER_LANE) begin
        fail($sformatf("egress lane %0d returned %0d cells for %0d handles", l, reads_seen[l], CELLS_PER_LANE));
      end
    end
    axi_read(12'h020, value);
    if (value !== 32'd1024) begin
      fail($sformatf("FREE_COUNT[0] reads %0d after the cells were read", value));
    end

    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown_cycles[k] != 0) begin
        $display("RESET_X %s unknown in %0d cycles, first %0d, last %0d", control_name[k],
                 unknown_cycles[k], unknown_first[k], unknown_last[k]);
      end
    end
    $display("RESET_X checked cycles %0d to %0d, %0d handles and %0d cells read back", RESET_CYCLES + 1, cycle,
             handles_seen[0] + handles_seen[1] + handles_seen[2] + handles_seen[3],
             reads_seen[0] + reads_seen[1] + reads_seen[2] + reads_seen[3]);
    if (errors == 0) begin
      $display("RESET_X PASS");
      $finish;
    end else begin
      $display("RESET_X FAIL %0d errors", errors);
      $fatal(1);
    end
  end

endmodule

`timescale 1ns/1ps

module scan_recovery_tb;

  localparam real HALF_NS = 0.4445;
  localparam real SETTLE_NS = 0.1;
  localparam int LANES = 4;
  localparam int SUBBANKS = corsica_pkg::SUBBANKS;
  localparam int SUBBANK_COUNT = 4 * SUBBANKS;
  localparam int CELLS_PER_SUBBANK = 256;
  localparam int GROUP_CELLS = SUBBANKS * CELLS_PER_SUBBANK;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 20;
  localparam int SHIFT_CYCLES = 300;
  localparam int DRAIN_LIMIT = 1000;
  localparam int TIMEOUT_CYCLES = 8000;
  localparam int ERROR_PRINTS = 30;
  localparam int DATA_ERROR_PRINTS = 5;

  // Each run of traffic is long enough for every sub-bank to hand out its 256
  // fresh pointers and go on to pointers that passed through its free list,
  // so the shift starts from a free list in use and the recovery is checked
  // on one. Segments that mostly write alternate with segments that mostly
  // read, so that many handles are held at once and freed in bursts.
  localparam int FIRST_TRAFFIC_CYCLES = 1600;
  localparam int SECOND_TRAFFIC_CYCLES = 1600;
  localparam int SEGMENT_CYCLES = 100;
  localparam int FILL_INGRESS_PERCENT = 100;
  localparam int FILL_EGRESS_PERCENT = 20;
  localparam int EMPTY_INGRESS_PERCENT = 50;
  localparam int EMPTY_EGRESS_PERCENT = 100;
  localparam int HELD_LIMIT = GROUP_CELLS / 2;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          axi_rst_n = 1'b1;
  logic          axi_clk_phase;
  logic [3:0]    ingress_valid = '0;
  logic [1023:0] ingress_data = '0;
  logic [3:0]    ingress_ready;
  logic [3:0]    handle_valid;
  logic [47:0]   handle_id;
  logic [3:0]    egress_valid = '0;
  logic [47:0]   egress_handle = '0;
  logic [3:0]    egress_ready;
  logic [3:0]    read_valid;
  logic [1023:0] read_data;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en = 1'b0;
  logic [19:0]   scan_in = '0;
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
  int data_errors = 0;
  string phase = "power-up";

  task automatic fail(input string message, input bit wrong_data = 1'b0);
    errors++;
    data_errors += int'(wrong_data);
    if (errors <= ERROR_PRINTS || (wrong_data && data_errors <= DATA_ERROR_PRINTS)) begin
      $display("SCAN_RECOVERY ERROR cycle %0d (%s): %s", cycle, phase, message);
    end
  endtask

  // random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < 32'(percent);
  endfunction

  // scoreboard
  // A cell waits in its ingress lane's queue until its handle returns, then
  // stays in live_data under its handle until an egress lane accepts the
  // handle. Its data then waits in that lane's queue for the read.
  logic [255:0] ingress_waiting [LANES][$];
  logic [255:0] live_data [int];
  int           readable [$];
  logic [255:0] read_expected [LANES][$];
  logic [11:0]  read_expected_handle [LANES][$];
  int           returned_now [$];

  bit           ingress_pending [LANES];
  logic [255:0] ingress_pending_data [LANES];
  bit           egress_pending [LANES];
  logic [11:0]  egress_pending_handle [LANES];

  int  held [LANES];
  int  held_peak = 0;
  int  subbank_allocations [SUBBANK_COUNT];
  int  accepted_count [LANES];
  int  presented_count [LANES];
  int  handles_seen = 0;
  int  reads_seen = 0;
  int  cells_offered = 0;
  bit  checking = 1'b0;
  bit  offering = 1'b0;
  int  ingress_percent = 0;
  int  egress_percent = 0;

  task automatic clear_counts();
    for (int l = 0; l < LANES; l++) begin
      accepted_count[l] = 0;
      presented_count[l] = 0;
    end
    for (int s = 0; s < SUBBANK_COUNT; s++) begin
      subbank_allocations[s] = 0;
    end
  endtask

  function automatic int outstanding();
    int count;
    count = readable.size() + live_data.num();
    for (int l = 0; l < LANES; l++) begin
      count += ingress_waiting[l].size() + read_expected[l].size();
      count += int'(ingress_pending[l]) + int'(egress_pending[l]);
    end
    return count;
  endfunction

  // transfers that completed at this edge
  task automatic take_transfers(input logic [3:0] ingress_ready_seen, input logic [3:0] egress_ready_seen);
    for (int i = 0; i < LANES; i++) begin
      if (ingress_pending[i] && ingress_ready_seen[i]) begin
        ingress_waiting[i].push_back(ingress_pending_data[i]);
        ingress_pending[i] = 1'b0;
        accepted_count[i]++;
        held[i]++;
        if (held[i] > held_peak) begin
          held_peak = held[i];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (egress_pending[l] && egress_ready_seen[l]) begin
        int key;
        key = int'(egress_pending_handle[l]);
        read_expected[l].push_back(live_data[key]);
        read_expected_handle[l].push_back(egress_pending_handle[l]);
        live_data.delete(key);
        egress_pending[l] = 1'b0;
        presented_count[l]++;
      end
    end
  endtask

  // outputs of this cycle
  task automatic check_outputs();
    for (int l = 0; l < LANES; l++) begin
      logic [255:0] data;
      data = read_data[256*l +: 256];
      if (read_valid[l]) begin
        reads_seen++;
        if (read_expected[l].size() == 0) begin
          fail($sformatf("egress lane %0d returned a cell, none expected", l));
        end else begin
          logic [255:0] expected;
          logic [11:0] handle;
          expected = read_expected[l].pop_front();
          handle = read_expected_handle[l].pop_front();
          held[handle[9:8]]--;
          if (data !== expected) begin
            fail($sformatf("egress lane %0d returned wrong data for handle %h: %h, written %h", l, handle,
                           data, expected), 1'b1);
          end
        end
      end else if (data !== '0) begin
        fail($sformatf("read_data lane %0d is not zero while read_valid is low", l));
      end
    end

    for (int i = 0; i < LANES; i++) begin
      logic [11:0] id;
      id = handle_id[12*i +: 12];
      if (handle_valid[i]) begin
        int subbank;
        handles_seen++;
        subbank = int'(id[11:8]);
        if (id[9:8] != 2'(i) || subbank >= SUBBANK_COUNT) begin
          fail($sformatf("lane %0d returned handle %h, outside its lane group", i, id));
        end else begin
          // the first 256 allocations of a sub-bank after a core reset
          if (subbank_allocations[subbank] < CELLS_PER_SUBBANK && int'(id[7:0]) != subbank_allocations[subbank]) begin
            fail($sformatf("lane %0d returned handle %h as allocation %0d of sub-bank %0d since the reset", i, id,
                           subbank_allocations[subbank], subbank));
          end
          subbank_allocations[subbank]++;
        end
        // A handle returned while still held is not read, since its cell
        // cannot be told from the earlier one.
        if (ingress_waiting[i].size() == 0) begin
          fail($sformatf("lane %0d returned handle %h with no cell waiting", i, id));
        end else if (live_data.exists(int'(id))) begin
          fail($sformatf("lane %0d returned handle %h, which is still held", i, id));
          void'(ingress_waiting[i].pop_front());
        end else begin
          live_data[int'(id)] = ingress_waiting[i].pop_front();
          returned_now.push_back(int'(id));
        end
      end else if (id !== '0) begin
        fail($sformatf("handle_id lane %0d is %h while handle_valid is low", i, id));
      end
    end
  endtask

  // stimulus for this cycle
  // The random draws sit in nested conditions, since Verilator 5.032 calls a
  // function in the right operand of && even when the left one is false.
  task automatic drive_inputs();
    for (int i = 0; i < LANES; i++) begin
      if (!ingress_pending[i] && offering && held[i] < HELD_LIMIT) begin
        if (chance(ingress_percent)) begin
          for (int w = 0; w < 8; w++) begin
            ingress_pending_data[i][32*w +: 32] = random32();
          end
          ingress_pending[i] = 1'b1;
          cells_offered++;
        end
      end
      ingress_valid[i] = ingress_pending[i];
      ingress_data[256*i +: 256] = ingress_pending[i] ? ingress_pending_data[i] : '0;
    end

    for (int l = 0; l < LANES; l++) begin
      if (!egress_pending[l] && readable.size() > 0) begin
        if (chance(egress_percent)) begin
          int pick;
          pick = int'(random32() % 32'(readable.size()));
          egress_pending_handle[l] = 12'(readable[pick]);
          egress_pending[l] = 1'b1;
          readable.delete(pick);
        end
      end
      egress_valid[l] = egress_pending[l];
      egress_handle[12*l +: 12] = egress_pending[l] ? egress_pending_handle[l] : '0;
    end
  endtask

  // register-bus view
  bit after_axi_edge = 1'b0;
  logic phase_seen;
  logic awready_seen;
  logic bvalid_seen;
  logic [1:0] bresp_seen;
  logic arready_seen;
  logic rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0] rresp_seen;

  task automatic step();
    logic [3:0] ingress_ready_seen;
    logic [3:0] egress_ready_seen;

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
    if (cycle > TIMEOUT_CYCLES) begin
      $display("SCAN_RECOVERY FAIL watchdog at cycle %0d (%s)", cycle, phase);
      $fatal(1);
    end

    take_transfers(ingress_ready_seen, egress_ready_seen);
    if (checking) begin
      check_outputs();
    end
    drive_inputs();
    while (returned_now.size() > 0) begin
      readable.push_back(returned_now.pop_front());
    end
  endtask

  task automatic idle(input int count);
    for (int n = 0; n < count; n++) begin
      step();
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

  task automatic check_register(input logic [11:0] address, input int expected, input string name);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  // counters and free counts after an idle data path
  task automatic check_registers();
    for (int g = 0; g < LANES; g++) begin
      check_register(12'h020 + 12'(4 * g), GROUP_CELLS, $sformatf("FREE_COUNT[%0d]", g));
    end
    for (int l = 0; l < LANES; l++) begin
      check_register(12'h100 + 12'(32 * l), accepted_count[l], $sformatf("ACCEPTED[%0d]", l));
      check_register(12'h108 + 12'(32 * l), presented_count[l], $sformatf("READ[%0d]", l));
      check_register(12'h110 + 12'(32 * l), 0, $sformatf("BAD_FREE[%0d]", l));
    end
  endtask

  // joint reset of the minimum length
  // From the second edge with rst_n low to the second edge with rst_n high
  // the core outputs must be low, whatever the shift left behind.
  task automatic joint_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    for (int n = 1; n <= RESET_CYCLES + 2; n++) begin
      if (n == RESET_CYCLES + 1) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
      step();
      if (n >= 2 && {ingress_ready, egress_ready, handle_valid, read_valid} !== 16'd0) begin
        fail($sformatf("core outputs not low in reset: ingress_ready %b egress_ready %b handle_valid %b read_valid %b",
                       ingress_ready, egress_ready, handle_valid, read_valid));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      ingress_waiting[l].delete();
      read_expected[l].delete();
      read_expected_handle[l].delete();
      held[l] = 0;
    end
    live_data.delete();
    readable.delete();
    clear_counts();
  endtask

  // traffic, then no valid input until every handle and read has left
  // It starts at the third edge with rst_n high, where the ready outputs
  // rise, and the first cells are offered in that cycle.
  task automatic traffic(input int count);
    int start;
    checking = 1'b1;
    offering = 1'b1;
    $display("SCAN_RECOVERY cycle %0d: %s traffic", cycle + 1, phase);
    for (int n = 0; n < count; n++) begin
      if ((n / SEGMENT_CYCLES) % 2 == 0) begin
        ingress_percent = FILL_INGRESS_PERCENT;
        egress_percent = FILL_EGRESS_PERCENT;
      end else begin
        ingress_percent = EMPTY_INGRESS_PERCENT;
        egress_percent = EMPTY_EGRESS_PERCENT;
      end
      step();
      if (n == 0 && (ingress_ready !== 4'hF || egress_ready !== 4'hF)) begin
        fail($sformatf("ready outputs at the third edge after the reset: ingress_ready %b egress_ready %b",
                       ingress_ready, egress_ready));
      end
    end
    offering = 1'b0;
    egress_percent = 100;
    start = cycle;
    while (outstanding() > 0 && cycle - start < DRAIN_LIMIT) begin
      step();
    end
    if (outstanding() > 0) begin
      fail($sformatf("%0d cells still held %0d cycles after the last cell was offered", outstanding(), DRAIN_LIMIT));
    end
    egress_percent = 0;
    idle(IDLE_CYCLES);
  endtask

  task automatic summary();
    int accepted;
    int presented;
    int fewest;
    accepted = 0;
    presented = 0;
    for (int l = 0; l < LANES; l++) begin
      accepted += accepted_count[l];
      presented += presented_count[l];
    end
    fewest = subbank_allocations[0];
    for (int s = 0; s < SUBBANK_COUNT; s++) begin
      if (subbank_allocations[s] < fewest) begin
        fewest = subbank_allocations[s];
      end
    end
    $display("SCAN_RECOVERY cycle %0d: %s traffic done, %0d cells accepted, %0d handles read, at least %0d allocations a sub-bank, up to %0d cells held a lane group",
             cycle, phase, accepted, presented, fewest, held_peak);
    if (fewest <= CELLS_PER_SUBBANK) begin
      fail($sformatf("a sub-bank made only %0d allocations, so its free list was not used", fewest));
    end
    held_peak = 0;
  endtask

  // sequence
  initial begin
    clear_counts();
    for (int l = 0; l < LANES; l++) begin
      ingress_pending[l] = 1'b0;
      egress_pending[l] = 1'b0;
      held[l] = 0;
    end

    // power-up
    joint_reset();
    phase = "first";
    traffic(FIRST_TRAFFIC_CYCLES);
    summary();
    check_registers();
    for (int g = 0; g < LANES; g++) begin
      axi_write(12'h010 + 12'(4 * g), 32'(100 + g));
      check_register(12'h010 + 12'(4 * g), 100 + g, $sformatf("THRESHOLD[%0d]", g));
    end
    check_register(12'h000, 0, "STATUS");
    idle(IDLE_CYCLES);

    // shift
    phase = "shift";
    checking = 1'b0;
    $display("SCAN_RECOVERY cycle %0d: scan_en high at %0t", cycle + 1, $time);
    scan_en = 1'b1;
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      scan_in = 20'(random32());
      step();
    end

    // joint reset with scan_en low
    phase = "reset";
    scan_en = 1'b0;
    scan_in = '0;
    $display("SCAN_RECOVERY cycle %0d: scan_en low, joint reset", cycle + 1);
    joint_reset();

    phase = "second";
    traffic(SECOND_TRAFFIC_CYCLES);
    summary();
    check_registers();
    for (int g = 0; g < LANES; g++) begin
      check_register(12'h010 + 12'(4 * g), 0, $sformatf("THRESHOLD[%0d] after the joint reset", g));
    end
    check_register(12'h000, 0, "STATUS");

    $display("SCAN_RECOVERY cycle %0d: %0d cells offered, %0d handles, %0d reads checked, %0d shift cycles",
             cycle, cells_offered, handles_seen, reads_seen, SHIFT_CYCLES);
    if (handles_seen != cells_offered || reads_seen != cells_offered) begin
      fail($sformatf("%0d cells offered, %0d handles, %0d reads", cells_offered, handles_seen, reads_seen));
    end
    if (errors == 0) begin
      $display("SCAN_RECOVERY PASS");
      $finish;
    end else begin
      $display("SCAN_RECOVERY FAIL %0d errors, %0d of them cells read back wrong", errors, data_errors);
      $fatal(1);
    end
  end

endmodule

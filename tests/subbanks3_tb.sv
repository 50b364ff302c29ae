`timescale 1ns/1ps

module subbanks3_tb;

  localparam real HALF_NS = 0.4445;
  localparam real SETTLE_NS = 0.1;
  localparam int LANES = 4;
  localparam int MEMBERS = 3;
  localparam int SUBBANK_COUNT = 12;
  localparam int GROUP_CELLS = 768;
  localparam int HANDLE_LATENCY = 2;
  localparam int READ_LATENCY = 5;
  localparam int READY_MARGIN = 224;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 20;
  localparam int MAX_CELLS = 2048;
  localparam int RING = 8;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int ERROR_PRINTS = 30;
  localparam int NO_CELL = -1;
  localparam int ZERO_CELL = -2;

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

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("SUBBANKS3 ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // random numbers
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < 32'(percent);
  endfunction

  // cells
  logic [255:0] cell_data [MAX_CELLS];
  int           cell_lane [MAX_CELLS];
  int           cell_accepted [MAX_CELLS];
  logic [11:0]  cell_handle [MAX_CELLS];
  int           cell_presented [MAX_CELLS];
  bit           cell_uncontended [MAX_CELLS];
  int           cells = 0;

  // expected outputs, by cycle
  int          expected_handle [LANES][RING];
  logic [11:0] expected_handle_id [LANES][RING];
  int          expected_read [LANES][RING];
  bit          expected_read_uncontended [LANES][RING];
  logic [3:0]  expected_ingress_ready;
  logic [3:0]  expected_egress_ready;
  bit          model_armed = 1'b0;

  // ingress model
  int ingress_waiting [LANES][3];
  int ingress_waiting_count [LANES];
  int last_member [LANES];
  int subbank_allocated [SUBBANK_COUNT];
  int subbank_freed [SUBBANK_COUNT];

  // egress model
  int          egress_entry [LANES][2];
  logic [11:0] egress_entry_handle [LANES][2];
  bit          egress_entry_uncontended [LANES][2];
  int          egress_count [LANES];

  // stimulus
  int ingress_percent = 0;
  int egress_percent = 0;
  int cells_left = 0;
  int ingress_pending [LANES];
  int egress_pending [LANES];
  logic [11:0] egress_pending_handle [LANES];
  int readable [$];
  int returned_now [$];
  int out_of_range_reads = 0;

  // statistics
  int handles_seen = 0;
  int uncontended_handles = 0;
  int reads_seen = 0;
  int uncontended_reads = 0;
  int contended_reads = 0;
  int waited_cells = 0;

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

  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < RING; k++) begin
        expected_handle[l][k] = NO_CELL;
        expected_read[l][k] = NO_CELL;
      end
      ingress_waiting_count[l] = 0;
      egress_count[l] = 0;
      last_member[l] = MEMBERS - 1;
      ingress_pending[l] = NO_CELL;
      egress_pending[l] = NO_CELL;
    end
    for (int s = 0; s < SUBBANK_COUNT; s++) begin
      subbank_allocated[s] = 0;
      subbank_freed[s] = 0;
    end
  end

  // output checks
  task automatic check_outputs();
    int slot;
    slot = cycle % RING;

    for (int i = 0; i < LANES; i++) begin
      logic [11:0] id;
      int item;
      id = handle_id[12*i +: 12];
      item = expected_handle[i][slot];
      expected_handle[i][slot] = NO_CELL;
      if (handle_valid[i]) begin
        if (id[11:8] >= 4'(SUBBANK_COUNT) || id[9:8] != 2'(i)) begin
          fail($sformatf("lane %0d returned handle %h, sub-bank %0d is not in its group", i, id, id[11:8]));
        end
        if (item == NO_CELL) begin
          fail($sformatf("lane %0d returned handle %h, none expected", i, id));
        end else begin
          if (id != expected_handle_id[i][slot]) begin
            fail($sformatf("lane %0d returned handle %h, expected %h", i, id, expected_handle_id[i][slot]));
          end
          if (cell_uncontended[item] && cycle - cell_accepted[item] != HANDLE_LATENCY) begin
            fail($sformatf("uncontended cell on lane %0d took %0d cycles", i, cycle - cell_accepted[item]));
          end
          cell_handle[item] = id;
          returned_now.push_back(item);
          handles_seen++;
          if (cell_uncontended[item]) begin
            uncontended_handles++;
          end
        end
      end else begin
        if (item != NO_CELL) begin
          fail($sformatf("lane %0d returned no handle, expected %h", i, expected_handle_id[i][slot]));
        end
        if (id != 12'd0) begin
          fail($sformatf("handle_id lane %0d is %h while handle_valid is low", i, id));
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      logic [255:0] data;
      int item;
      data = read_data[256*l +: 256];
      item = expected_read[l][slot];
      expected_read[l][slot] = NO_CELL;
      if (read_valid[l]) begin
        reads_seen++;
        if (item == NO_CELL) begin
          fail($sformatf("egress lane %0d returned a cell, none expected", l));
        end else if (item == ZERO_CELL) begin
          if (data != '0) begin
            fail($sformatf("egress lane %0d returned data for a handle of a missing sub-bank", l));
          end
        end else begin
          if (data != cell_data[item]) begin
            fail($sformatf("egress lane %0d returned wrong data for handle %h of lane %0d", l, cell_handle[item], cell_lane[item]));
          end
          if (expected_read_uncontended[l][slot] && cycle - cell_presented[item] != READ_LATENCY + 1) begin
            fail($sformatf("uncontended handle %h on egress lane %0d took %0d cycles", cell_handle[item], l, cycle - cell_presented[item]));
          end
        end
      end else begin
        if (item != NO_CELL) begin
          fail($sformatf("egress lane %0d returned nothing, expected a cell", l));
        end
        if (data != '0) begin
          fail($sformatf("read_data lane %0d is not zero while read_valid is low", l));
        end
      end
    end

    if (model_armed) begin
      if (ingress_ready != expected_ingress_ready) begin
        fail($sformatf("ingress_ready %b, expected %b", ingress_ready, expected_ingress_ready));
      end
      if (egress_ready != expected_egress_ready) begin
        fail($sformatf("egress_ready %b, expected %b", egress_ready, expected_egress_ready));
      end
    end
  endtask

  // stimulus for this cycle
  task automatic drive_inputs();
    for (int i = 0; i < LANES; i++) begin
      if (ingress_pending[i] == NO_CELL && cells_left > 0 && chance(ingress_percent)) begin
        int item;
        item = cells;
        cells++;
        cells_left--;
        for (int w = 0; w < 8; w++) begin
          cell_data[item][32*w +: 32] = random32();
        end
        cell_lane[item] = i;
        ingress_pending[i] = item;
      end
      ingress_valid[i] = ingress_pending[i] != NO_CELL;
      ingress_data[256*i +: 256] = ingress_valid[i] ? cell_data[ingress_pending[i]] : '0;
    end

    for (int l = 0; l < LANES; l++) begin
      if (egress_pending[l] == NO_CELL && readable.size() > 0 && chance(egress_percent)) begin
        int pick;
        pick = int'(random32() % 32'(readable.size()));
        egress_pending[l] = readable[pick];
        egress_pending_handle[l] = cell_handle[readable[pick]];
        readable.delete(pick);
      end
      egress_valid[l] = egress_pending[l] != NO_CELL;
      egress_handle[12*l +: 12] = egress_valid[l] ? egress_pending_handle[l] : '0;
    end
  endtask

  // model of the cycle
  task automatic update_model(input logic [3:0] ingress_ready_now, input logic [3:0] egress_ready_now);
    logic [15:0] read_set;
    logic [3:0]  win;

    // arbitration over the heads
    read_set = '0;
    for (int l = 0; l < LANES; l++) begin
      win[l] = egress_count[l] > 0;
      for (int m = 0; m < l; m++) begin
        if (egress_count[m] > 0 && egress_entry_handle[m][0][11:8] == egress_entry_handle[l][0][11:8]) begin
          win[l] = 1'b0;
        end
      end
      if (egress_count[l] > 0) begin
        if (win[l]) begin
          read_set[egress_entry_handle[l][0][11:8]] = 1'b1;
          expected_read[l][(cycle + READ_LATENCY) % RING] = egress_entry[l][0];
          expected_read_uncontended[l][(cycle + READ_LATENCY) % RING] = egress_entry_uncontended[l][0];
          if (egress_entry[l][0] >= 0) begin
            subbank_freed[egress_entry_handle[l][0][11:8]]++;
          end
          if (egress_entry_uncontended[l][0]) begin
            uncontended_reads++;
          end
        end else begin
          egress_entry_uncontended[l][0] = 1'b0;
          contended_reads++;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (win[l]) begin
        egress_entry[l][0] = egress_entry[l][1];
        egress_entry_handle[l][0] = egress_entry_handle[l][1];
        egress_entry_uncontended[l][0] = egress_entry_uncontended[l][1];
        egress_count[l]--;
      end
    end

    // handles accepted this cycle
    for (int l = 0; l < LANES; l++) begin
      if (egress_valid[l] && egress_ready_now[l]) begin
        egress_entry[l][egress_count[l]] = egress_pending[l];
        egress_entry_handle[l][egress_count[l]] = egress_pending_handle[l];
        egress_entry_uncontended[l][egress_count[l]] = egress_count[l] == 0;
        egress_count[l]++;
        if (egress_pending[l] >= 0) begin
          cell_presented[egress_pending[l]] = cycle;
        end
        egress_pending[l] = NO_CELL;
      end
      expected_egress_ready[l] = egress_count[l] < 2;
    end

    // cells accepted and allocated this cycle
    for (int i = 0; i < LANES; i++) begin
      bit waited_before;
      waited_before = ingress_waiting_count[i] > 0;
      if (ingress_valid[i] && ingress_ready_now[i]) begin
        int item;
        item = ingress_pending[i];
        cell_accepted[item] = cycle;
        cell_uncontended[item] = 1'b0;
        ingress_waiting[i][ingress_waiting_count[i]] = item;
        ingress_waiting_count[i]++;
        ingress_pending[i] = NO_CELL;
      end
      if (ingress_waiting_count[i] > 0) begin
        int member;
        member = -1;
        for (int offset = 1; offset <= MEMBERS; offset++) begin
          int candidate;
          candidate = (last_member[i] + offset) % MEMBERS;
          if (member < 0 && !read_set[i + LANES * candidate]) begin
            member = candidate;
          end
        end
        if (member >= 0) begin
          int item;
          int subbank;
          item = ingress_waiting[i][0];
          subbank = i + LANES * member;
          if (subbank_allocated[subbank] - subbank_freed[subbank] >= READY_MARGIN) begin
            $display("SUBBANKS3 FAIL bench drove sub-bank %0d below its ready margin", subbank);
            $fatal(1);
          end
          expected_handle[i][(cycle + HANDLE_LATENCY) % RING] = item;
          expected_handle_id[i][(cycle + HANDLE_LATENCY) % RING] = {4'(subbank), 8'(subbank_allocated[subbank])};
          subbank_allocated[subbank]++;
          cell_uncontended[item] = !waited_before && cell_accepted[item] == cycle;
          if (cell_accepted[item] != cycle) begin
            waited_cells++;
          end
          last_member[i] = member;
          ingress_waiting[i][0] = ingress_waiting[i][1];
          ingress_waiting[i][1] = ingress_waiting[i][2];
          ingress_waiting_count[i]--;
        end
      end
      expected_ingress_ready[i] = ingress_waiting_count[i] < 2;
    end
  endtask

  task automatic step();
    logic [3:0] ingress_ready_now;
    logic [3:0] egress_ready_now;

    phase_seen = axi_clk_phase;
    awready_seen = s_axi_awready;
    bvalid_seen = s_axi_bvalid;
    bresp_seen = s_axi_bresp;
    arready_seen = s_axi_arready;
    rvalid_seen = s_axi_rvalid;
    rdata_seen = s_axi_rdata;
    rresp_seen = s_axi_rresp;
    @(posedge clk);
    #(SETTLE_NS);
    cycle++;
    after_axi_edge = phase_seen;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("SUBBANKS3 FAIL watchdog at cycle %0d", cycle);
      $fatal(1);
    end

    check_outputs();
    drive_inputs();
    ingress_ready_now = ingress_ready;
    egress_ready_now = egress_ready;
    if (model_armed) begin
      update_model(ingress_ready_now, egress_ready_now);
    end
    while (returned_now.size() > 0) begin
      readable.push_back(returned_now.pop_front());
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
    end while (!arready_seen);
    s_axi_arvalid = 1'b0;
    while (!rvalid_seen) begin
      axi_edge();
    end
    data = rdata_seen;
    if (rresp_seen != 2'b00) begin
      fail($sformatf("read of %h returned response %b", address, rresp_seen));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input int expected, input string name);
    logic [31:0] value;
    axi_read(address, value);
    $display("%s = %0d", name, value);
    if (value != 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic idle(input int count);
    for (int n = 0; n < count; n++) begin
      step();
    end
  endtask

  function automatic int group_held(input int lane);
    int held;
    held = 0;
    for (int m = 0; m < MEMBERS; m++) begin
      held += subbank_allocated[lane + LANES * m] - subbank_freed[lane + LANES * m];
    end
    return held;
  endfunction

  task automatic check_free_counts();
    for (int g = 0; g < LANES; g++) begin
      check_register(12'h020 + 12'(4 * g), GROUP_CELLS - group_held(g), $sformatf("FREE_COUNT[%0d]", g));
    end
  endtask

  task automatic traffic(input int count, input int ingress, input int egress);
    cells_left = count;
    ingress_percent = ingress;
    egress_percent = egress;
    while (cells_left > 0) begin
      step();
    end
    ingress_percent = 0;
    while (ingress_pending[0] != NO_CELL || ingress_pending[1] != NO_CELL ||
           ingress_pending[2] != NO_CELL || ingress_pending[3] != NO_CELL) begin
      step();
    end
    egress_percent = 0;
  endtask

  task automatic drain();
    egress_percent = 80;
    while (readable.size() > 0 || egress_pending[0] != NO_CELL || egress_pending[1] != NO_CELL ||
           egress_pending[2] != NO_CELL || egress_pending[3] != NO_CELL) begin
      step();
    end
    egress_percent = 0;
  endtask

  // sequence
  initial begin
    // joint reset at the minimum length
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (ingress_ready != 4'hF || egress_ready != 4'hF) begin
      step();
    end
    idle(IDLE_CYCLES);
    check_free_counts();
    expected_ingress_ready = ingress_ready;
    expected_egress_ready = egress_ready;
    model_armed = 1'b1;

    // full-rate writes, no reads
    traffic(160, 100, 0);
    idle(IDLE_CYCLES);
    check_free_counts();

    // mixed traffic with conflicts
    traffic(480, 60, 70);
    drain();
    idle(IDLE_CYCLES);
    check_free_counts();
    for (int l = 0; l < LANES; l++) begin
      check_register(12'h110 + 12'(32 * l), 0, $sformatf("BAD_FREE[%0d]", l));
    end

    // a handle of sub-bank 13, which does not exist at three sub-banks per bank
    egress_pending[1] = ZERO_CELL;
    egress_pending_handle[1] = {4'd13, 8'd5};
    idle(IDLE_CYCLES);
    check_register(12'h110 + 12'(32 * 1), 1, "BAD_FREE[1]");
    check_free_counts();

    $display("cells %0d, handles %0d (%0d uncontended at %0d cycles, %0d waited), reads %0d (%0d uncontended at %0d cycles, %0d lost arbitration cycles)",
             cells, handles_seen, uncontended_handles, HANDLE_LATENCY, waited_cells, reads_seen, uncontended_reads,
             READ_LATENCY + 1, contended_reads);
    if (handles_seen != cells || reads_seen != cells + 1) begin
      fail($sformatf("%0d cells, %0d handles, %0d reads", cells, handles_seen, reads_seen));
    end
    if (errors == 0) begin
      $display("SUBBANKS3 PASS");
      $finish;
    end else begin
      $display("SUBBANKS3 FAIL %0d errors", errors);
      $fatal(1);
    end
  end

endmodule

`timescale 1ns/1ps

module corsica_pb_tb;

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int SUBBANKS = 16;
  localparam int CELLS = 256;
  localparam int GROUP_CELLS = 1024;
  localparam int HANDLE_LATENCY = 2;
  localparam int READ_LATENCY = 5;
  localparam int RING = 32;
  localparam int READY_FREE_COUNT = 32;
  localparam int SETTLE_CYCLES = 8;
  localparam int FREE_LAG = 6;
  localparam int IDLE_CYCLES = 16;
  localparam int ERROR_PRINTS = 40;

  typedef logic [255:0] cell_t;
  typedef logic [11:0] handle_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic axi_clk_phase;
  logic [3:0] ingress_valid = '0;
  logic [1023:0] ingress_data = '0;
  logic [3:0] ingress_ready;
  logic [3:0] handle_valid;
  logic [47:0] handle_id;
  logic [3:0] egress_valid = '0;
  logic [47:0] egress_handle = '0;
  logic [3:0] egress_ready;
  logic [3:0] read_valid;
  logic [1023:0] read_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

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

  // clock
  real period_ns = 0.889;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic cell_t random_cell();
    cell_t value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = random32();
    end
    return value;
  endfunction

  // failures
  int cycle = 0;
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string hex12(handle_t handle);
    return $sformatf("0x%03h", handle);
  endfunction

  // reset pins and their synchronized view

  logic core_pin = 1'b1;
  logic register_pin = 1'b1;
  bit core_sync1 = 1'b1;
  bit core_sync2 = 1'b1;
  bit core_sync3 = 1'b1;
  bit core_forced = 1'b0;
  bit core_armed = 1'b0;
  int since_core_reset = 0;
  int core_low_run = 0;
  int core_high_run = 0;
  int core_last_low = -100;
  int core_first_forced = -1;
  bit core_forced_history [RING];
  int since_reset_history [RING];

  bit register_sync1 = 1'b1;
  bit register_sync2 = 1'b1;
  bit register_sync3 = 1'b1;
  bit register_hold = 1'b0;
  bit register_armed = 1'b0;
  int register_last_low = -100;
  bit phase_previous = 1'b0;
  bit phase_armed = 1'b0;
  bit joint_run = 1'b0;
  bit joint_restart = 1'b0;
  int joint_runs = 0;
  int joint_release = -1;
  int joint_offset_first = -1;
  int register_low_run = 0;
  int core_low_run_previous = 0;
  int register_low_run_previous = 0;
  bit core_pin_previous = 1'b1;
  bit register_pin_previous = 1'b1;
  bit register_hold_release = 1'b0;

  function automatic bit register_low();
    return !register_sync3 || register_hold;
  endfunction

  function automatic bit pin_low_within(bit core, int first, int last);
    int sample;
    sample = core ? core_last_low : register_last_low;
    return sample >= first && sample <= last;
  endfunction

  // stimulus state

  typedef struct {
    cell_t data;
    int accepted;
    int waiting;
    int stalled;
  } pending_cell_t;

  typedef struct {
    handle_t handle;
    int accepted;
  } buffered_t;

  typedef struct {
    handle_t handle;
    int returned;
  } stock_t;

  cell_t ingress_plan [LANES][$];
  handle_t egress_plan [LANES][$];
  int ingress_rate [LANES] = '{0, 0, 0, 0};
  bit ingress_offer [LANES];
  cell_t ingress_offer_data [LANES];
  bit egress_offer [LANES];
  handle_t egress_offer_handle [LANES];

  localparam int EGRESS_NONE = 0;
  localparam int EGRESS_RANDOM = 1;
  localparam int EGRESS_WORKLOAD = 2;
  localparam int EGRESS_GROUP = 3;
  int egress_mode = EGRESS_NONE;
  int egress_rate = 0;
  int read_age = 1;
  int collision_rate = 0;
  int read_group = 0;
  bit hold_reset_valids = 1'b0;

  stock_t stock [SUBBANKS][$];
  int stock_total = 0;

  // reference state

  pending_cell_t fifo [LANES][$];
  int last_bank [LANES];
  handle_t last_handle [LANES];
  bit allocated [SUBBANKS][CELLS];
  int fresh [SUBBANKS];
  int free_count [SUBBANKS];
  int last_allocation [SUBBANKS];
  int last_free [SUBBANKS];
  int not_ready_run [SUBBANKS];
  cell_t image [SUBBANKS][CELLS];
  int image_cycle [SUBBANKS][CELLS];
  bit image_known [SUBBANKS][CELLS];
  buffered_t egress_buffer [LANES][$];

  bit accept_history [RING][LANES];
  cell_t accept_data_history [RING][LANES];
  logic [3:0] ingress_ready_history [RING];
  logic [15:0] read_set_history [RING];
  logic [15:0] free_history [RING];
  bit win_history [RING][LANES];
  handle_t win_handle_history [RING][LANES];
  int win_accepted_history [RING][LANES];
  bit read_known_history [RING][LANES];
  cell_t read_expect_history [RING][LANES];

  int unsigned count_accepted [LANES];
  int unsigned count_waited [LANES];
  int unsigned count_read [LANES];
  int unsigned count_lost [LANES];
  int unsigned count_bad_free [LANES];
  logic [3:0] status_model = '0;
  logic [10:0] threshold_model [LANES] = '{0, 0, 0, 0};

  // figures
  int handle_latency_max [LANES];
  int read_latency_max [LANES];
  int cells_written = 0;
  int cells_read = 0;
  int window_writes = 0;
  int window_reads = 0;
  int window_cycles = 0;
  bit measuring = 1'b0;
  int latency_histogram [8];

  function automatic int group_free(int group);
    int total;
    total = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      total += free_count[4 * bank + group];
    end
    return total;
  endfunction

  function automatic int lagged_free(int subbank, int now);
    int recent;
    recent = 0;
    for (int back = 0; back < FREE_LAG; back++) begin
      recent += free_history[(now - back) & (RING - 1)][subbank];
    end
    return free_count[subbank] - recent;
  endfunction

  // a ready pointer is guaranteed with 32 free, or once the sub-bank has been quiet
  function automatic bit surely_ready(int subbank, int now, int settled);
    if (settled < SETTLE_CYCLES) begin
      return 1'b0;
    end
    if (lagged_free(subbank, now) >= READY_FREE_COUNT + FREE_LAG) begin
      return 1'b1;
    end
    return free_count[subbank] > 0
           && now - last_allocation[subbank] > 9
           && now - last_free[subbank] > 9 + FREE_LAG;
  endfunction

  function automatic bit model_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (fifo[lane].size() != 0 || egress_buffer[lane].size() != 0) begin
        return 1'b0;
      end
      if (ingress_offer[lane] || egress_offer[lane]) begin
        return 1'b0;
      end
      if (ingress_plan[lane].size() != 0 || egress_plan[lane].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic clear_core_model();
    for (int lane = 0; lane < LANES; lane++) begin
      fifo[lane].delete();
      egress_buffer[lane].delete();
      last_bank[lane] = BANKS - 1;
      count_accepted[lane] = 0;
      count_waited[lane] = 0;
      count_read[lane] = 0;
      count_lost[lane] = 0;
      count_bad_free[lane] = 0;
    end
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      for (int address = 0; address < CELLS; address++) begin
        allocated[subbank][address] = 1'b0;
        if (image_cycle[subbank][address] > core_first_forced - 8) begin
          image_known[subbank][address] = 1'b0;
        end
      end
      fresh[subbank] = 0;
      free_count[subbank] = CELLS;
      last_allocation[subbank] = -100;
      last_free[subbank] = -100;
      not_ready_run[subbank] = 0;
      stock[subbank].delete();
    end
    for (int slot = 0; slot < RING; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        win_history[slot][lane] = 1'b0;
        accept_history[slot][lane] = 1'b0;
      end
      read_set_history[slot] = '0;
      free_history[slot] = '0;
    end
    stock_total = 0;
    status_model = '0;
  endtask

  initial begin
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      for (int address = 0; address < CELLS; address++) begin
        image_known[subbank][address] = 1'b0;
        image_cycle[subbank][address] = -1000;
      end
    end
    clear_core_model();
    for (int lane = 0; lane < LANES; lane++) begin
      handle_latency_max[lane] = 0;
      read_latency_max[lane] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      latency_histogram[index] = 0;
    end
  end

  // stock of returned handles

  function automatic void stock_add(handle_t handle, int returned);
    stock_t entry;
    entry.handle = handle;
    entry.returned = returned;
    stock[handle[11:8]].push_back(entry);
    stock_total++;
  endfunction

  function automatic bit stock_ready(int subbank, int age);
    return stock[subbank].size() != 0 && cycle - stock[subbank][0].returned >= age;
  endfunction

  function automatic handle_t stock_take(int subbank);
    stock_t entry;
    entry = stock[subbank].pop_front();
    stock_total--;
    return entry.handle;
  endfunction

  // a never-issued handle whose address stays clear of fresh allocation for a while
  function automatic handle_t spare_handle(int subbank);
    int address;
    address = 192 + random_below(64);
    for (int tries = 0; tries < 64; tries++) begin
      if (!allocated[subbank][address] && address >= fresh[subbank] + 32) begin
        return {subbank[3:0], address[7:0]};
      end
      address = 192 + ((address + 1) & 63);
    end
    return {subbank[3:0], 8'hFF};
  endfunction

  // register bus master
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
  } write_t;

  typedef struct {
    logic [11:0] address;
    logic [1:0] response;
    bit check;
    logic [31:0] wanted;
    logic [31:0] mask;
  } read_t;

  localparam int IDLE = 0;
  localparam int ADDRESS = 1;
  localparam int RESPONSE = 2;

  write_t write_queue [$];
  read_t read_queue [$];
  write_t write_current;
  read_t read_current;
  int write_state = IDLE;
  int read_state = IDLE;
  int write_wait = 0;
  int read_wait = 0;
  bit write_taken = 1'b0;
  bit write_answered = 1'b0;
  bit read_taken = 1'b0;
  bit read_answered = 1'b0;
  bit write_seen = 1'b0;
  bit read_seen = 1'b0;
  int writes_done = 0;
  int reads_done = 0;
  int transfers_dropped = 0;
  logic [31:0] read_results [$];
  logic [1:0] read_result_response;
  bit bready_stall = 1'b0;
  bit register_background = 1'b0;
  bit scramble = 1'b0;
  int write_start_cycle = -1;
  int read_start_cycle = -1;
  bit register_was_low = 1'b0;
  int bus_free_cycle = -1;
  bit write_offered_at_free = 1'b0;
  bit read_offered_at_free = 1'b0;
  bit write_pipelined = 1'b0;
  bit write_next_active = 1'b0;
  write_t write_next;

  function automatic bit mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == 12'h000) begin
      return 1'b1;
    end
    if (word >= 12'h010 && word <= 12'h02C) begin
      return 1'b1;
    end
    if (word >= 12'h100 && word < 12'h180) begin
      return word[4:0] <= 5'h10;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    logic [31:0] mask;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      mask[8 * byte_index +: 8] = strobe[byte_index] ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  function automatic void register_write_effect(write_t transfer);
    logic [11:0] word;
    logic [31:0] mask;
    int group;
    word = {transfer.address[11:2], 2'b00};
    mask = strobe_mask(transfer.strobe);
    if (word >= 12'h010 && word <= 12'h01C) begin
      group = (word - 12'h010) >> 2;
      threshold_model[group] = 11'(((32'(threshold_model[group]) & ~mask) | (transfer.data & mask)));
      update_status();
    end
    if (word == 12'h000 && !core_forced) begin
      status_model = status_model & ~(transfer.data[3:0] & mask[3:0]);
      update_status();
    end
  endfunction

  function automatic void update_status();
    for (int group = 0; group < LANES; group++) begin
      if (threshold_model[group] != 0 && group_free(group) < int'(threshold_model[group])) begin
        status_model[group] = 1'b1;
      end
    end
  endfunction

  function automatic logic [31:0] register_expect(logic [11:0] address);
    logic [11:0] word;
    int lane;
    word = {address[11:2], 2'b00};
    if (!mapped(address)) begin
      return 32'h0;
    end
    if (word == 12'h000) begin
      return {28'h0, status_model};
    end
    if (word >= 12'h010 && word <= 12'h01C) begin
      return {21'h0, threshold_model[(word - 12'h010) >> 2]};
    end
    if (word >= 12'h020 && word <= 12'h02C) begin
      return 32'(group_free((word - 12'h020) >> 2));
    end
    lane = (word - 12'h100) >> 5;
    case (word[4:0])
      5'h00: return count_accepted[lane];
      5'h04: return count_waited[lane];
      5'h08: return count_read[lane];
      5'h0C: return count_lost[lane];
      default: return count_bad_free[lane];
    endcase
  endfunction

  task automatic register_advance();
    if (write_taken) begin
      write_taken = 1'b0;
      write_state = RESPONSE;
      write_wait = 0;
      write_seen = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (write_answered) begin
      write_answered = 1'b0;
      write_state = IDLE;
      writes_done++;
      if (write_next_active) begin
        write_next_active = 1'b0;
        write_current = write_next;
        write_state = ADDRESS;
        write_wait = 0;
      end
    end
    if (read_taken) begin
      read_taken = 1'b0;
      read_state = RESPONSE;
      read_wait = 0;
      read_seen = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    if (read_answered) begin
      read_answered = 1'b0;
      read_state = IDLE;
      reads_done++;
    end

    if (register_low()) begin
      if (write_state == RESPONSE || (write_state == ADDRESS && !hold_reset_valids)) begin
        transfers_dropped++;
        write_state = IDLE;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_state == RESPONSE || (read_state == ADDRESS && !hold_reset_valids)) begin
        transfers_dropped++;
        read_state = IDLE;
        s_axi_arvalid = 1'b0;
      end
      write_wait = 0;
      read_wait = 0;
      if (write_next_active) begin
        write_next_active = 1'b0;
        write_queue.push_front(write_next);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      register_was_low = 1'b1;
    end else begin
      if (write_state == IDLE && register_background && write_queue.size() == 0 && chance(3)) begin
        write_t transfer;
        transfer.address = 12'h010 + 12'(4 * random_below(4));
        transfer.data = chance(50) ? 32'h0 : (chance(50) ? 32'h1 : 32'h7FF);
        transfer.strobe = 4'hF;
        transfer.response = 2'b00;
        write_queue.push_back(transfer);
      end
      if (write_state == IDLE && write_queue.size() != 0) begin
        write_current = write_queue.pop_front();
        write_state = ADDRESS;
        write_wait = 0;
        write_start_cycle = cycle;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_awaddr = write_current.address;
        s_axi_wdata = write_current.data;
        s_axi_wstrb = write_current.strobe;
      end
      if (read_state == IDLE && register_background && read_queue.size() == 0 && chance(8)) begin
        read_t transfer;
        transfer.address = 12'(random32());
        if (chance(50)) begin
          transfer.address = 12'h010 + 12'(4 * random_below(4));
        end
        transfer.response = mapped(transfer.address) ? 2'b00 : 2'b10;
        transfer.check = !mapped(transfer.address)
                         || (transfer.address[11:4] == 8'h01 && write_state == IDLE && write_queue.size() == 0);
        transfer.mask = 32'hFFFFFFFF;
        transfer.wanted = register_expect(transfer.address);
        read_queue.push_back(transfer);
      end
      if (read_state == IDLE && read_queue.size() != 0) begin
        read_current = read_queue.pop_front();
        read_state = ADDRESS;
        read_wait = 0;
        read_start_cycle = cycle;
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_current.address;
      end
      if (write_state == RESPONSE && write_pipelined && !write_next_active && write_queue.size() != 0) begin
        write_next = write_queue.pop_front();
        write_next_active = 1'b1;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_awaddr = write_next.address;
        s_axi_wdata = write_next.data;
        s_axi_wstrb = write_next.strobe;
      end
      if (register_was_low) begin
        register_was_low = 1'b0;
        bus_free_cycle = cycle;
        write_offered_at_free = s_axi_awvalid && s_axi_wvalid;
        read_offered_at_free = s_axi_arvalid;
      end
    end
    s_axi_bready = !bready_stall;
    s_axi_rready = 1'b1;
  endtask

  task automatic register_sample();
    if (!register_armed) begin
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("unknown value on a register bus control output");
    end
    if (register_low()) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("register bus output high in reset (awready %0b wready %0b arready %0b bvalid %0b rvalid %0b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      return;
    end

    // write channel
    if (s_axi_awready !== s_axi_wready) begin
      fail($sformatf("awready %0b and wready %0b differ", s_axi_awready, s_axi_wready));
    end
    if ((s_axi_awready || s_axi_wready) && !(s_axi_awvalid && s_axi_wvalid)) begin
      fail("awready or wready high without a write offered");
    end
    if (write_next_active && write_state == RESPONSE && s_axi_awready) begin
      fail("write taken while the previous write response was waiting");
    end
    if (write_state == ADDRESS) begin
      write_wait++;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        write_taken = 1'b1;
      end else if (write_wait == 4) begin
        fail($sformatf("write to 0x%03h not taken within three register cycles", write_current.address));
      end
    end
    if (s_axi_bvalid) begin
      if (write_state != RESPONSE) begin
        fail("bvalid without a write waiting");
      end else begin
        if (!write_seen && write_wait > 2) begin
          fail($sformatf("bvalid for 0x%03h came %0d register cycles after the handshake", write_current.address, write_wait));
        end
        write_seen = 1'b1;
        if (s_axi_bready) begin
          write_answered = 1'b1;
          if (s_axi_bresp !== write_current.response) begin
            fail($sformatf("write to 0x%03h answered %0d, expected %0d", write_current.address, s_axi_bresp, write_current.response));
          end
          if (write_current.response == 2'b00) begin
            register_write_effect(write_current);
          end
        end
      end
    end
    if (write_state == RESPONSE) begin
      write_wait++;
      if (!write_seen && !s_axi_bvalid && write_wait == 2) begin
        fail($sformatf("no bvalid within two register cycles of the write to 0x%03h", write_current.address));
      end
    end

    // read channel
    if (read_state == ADDRESS) begin
      read_wait++;
      if (s_axi_arvalid && s_axi_arready) begin
        read_taken = 1'b1;
      end else if (read_wait == 4) begin
        fail($sformatf("read of 0x%03h not taken within three register cycles", read_current.address));
      end
    end
    if (s_axi_rvalid) begin
      if (read_state != RESPONSE) begin
        fail("rvalid without a read waiting");
      end else begin
        if (!read_seen && read_wait > 2) begin
          fail($sformatf("rvalid for 0x%03h came %0d register cycles after arready", read_current.address, read_wait));
        end
        read_seen = 1'b1;
        if (s_axi_rready) begin
          read_answered = 1'b1;
          read_results.push_back(s_axi_rdata);
          read_result_response = s_axi_rresp;
          if (s_axi_rresp !== read_current.response) begin
            fail($sformatf("read of 0x%03h answered %0d, expected %0d", read_current.address, s_axi_rresp, read_current.response));
          end
          if (read_current.check && ((s_axi_rdata ^ read_current.wanted) & read_current.mask) != 0) begin
            fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", read_current.address, s_axi_rdata, read_current.wanted));
          end
        end
      end
    end
    if (read_state == RESPONSE) begin
      read_wait++;
      if (!read_seen && !s_axi_rvalid && read_wait == 2) begin
        fail($sformatf("no rvalid within two register cycles of arready for 0x%03h", read_current.address));
      end
    end
  endtask

  // port checks of every cycle
  task automatic check_outputs();
    bit read_data_held;
    if (!core_armed) begin
      return;
    end
    if ($isunknown({ingress_ready, egress_ready, handle_valid, read_valid, axi_clk_phase})) begin
      fail("unknown value on a control output");
    end

    // read_data may still carry a cell in the first three cycles of a core reset
    read_data_held = cycle - core_first_forced < 3;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!handle_valid[lane] && handle_id[12 * lane +: 12] != 0) begin
        fail($sformatf("handle_id of lane %0d is %s while handle_valid is low", lane, hex12(handle_id[12 * lane +: 12])));
      end
      if (handle_valid[lane] && handle_id[12 * lane + 8 +: 2] != lane[1:0]) begin
        fail($sformatf("handle %s on lane %0d names lane group %0d", hex12(handle_id[12 * lane +: 12]), lane, handle_id[12 * lane + 8 +: 2]));
      end
      if (!read_valid[lane] && !read_data_held && read_data[256 * lane +: 256] != 0) begin
        fail($sformatf("read_data of lane %0d is not zero while read_valid is low", lane));
      end
    end
    if (core_forced) begin
      if (ingress_ready != 0 || egress_ready != 0 || handle_valid != 0 || read_valid != 0) begin
        fail($sformatf("core in reset but ingress_ready %b egress_ready %b handle_valid %b read_valid %b",
                       ingress_ready, egress_ready, handle_valid, read_valid));
      end
    end
  endtask

  // allocation check, two cycles behind the ports
  task automatic check_allocations();
    int past;
    int slot;
    int settled;
    if (!core_armed) begin
      return;
    end
    past = cycle - HANDLE_LATENCY;
    slot = past & (RING - 1);
    if (core_forced || past < 0) begin
      return;
    end
    if (core_forced_history[slot]) begin
      if (!core_forced_history[(past + 1) & (RING - 1)] && ingress_ready_history[(past + 1) & (RING - 1)] != 4'hF) begin
        fail($sformatf("ingress_ready %b in the first cycle after the core reset", ingress_ready_history[(past + 1) & (RING - 1)]));
      end
      return;
    end
    settled = since_reset_history[slot];
    free_history[slot] = '0;

    // reads won in that cycle
    for (int lane = 0; lane < LANES; lane++) begin
      handle_t handle;
      int subbank;
      int address;
      if (!win_history[slot][lane]) begin
        continue;
      end
      handle = win_handle_history[slot][lane];
      subbank = handle[11:8];
      address = handle[7:0];
      read_expect_history[slot][lane] = image[subbank][address];
      if (allocated[subbank][address]) begin
        allocated[subbank][address] = 1'b0;
        free_count[subbank]++;
        free_history[slot][subbank] = 1'b1;
        last_free[subbank] = past;
        read_known_history[slot][lane] = 1'b1;
      end else begin
        count_bad_free[lane]++;
        read_known_history[slot][lane] = image_known[subbank][address] && image_cycle[subbank][address] <= past - 3;
      end
    end

    // allocations
    for (int lane = 0; lane < LANES; lane++) begin
      bit [3:0] allowed;
      bit [3:0] skipped;
      int sure;
      bit observed;
      handle_t handle;
      pending_cell_t pending;
      string expected;
      if (accept_history[slot][lane]) begin
        pending.data = accept_data_history[slot][lane];
        pending.accepted = past;
        pending.waiting = fifo[lane].size();
        pending.stalled = 0;
        fifo[lane].push_back(pending);
      end
      observed = handle_valid[lane];
      handle = handle_id[12 * lane +: 12];
      allowed = '0;
      skipped = '0;
      sure = -1;
      expected = "";
      for (int step = 1; step <= BANKS; step++) begin
        int bank;
        int subbank;
        bank = (last_bank[lane] + step) % BANKS;
        subbank = 4 * bank + lane;
        if (read_set_history[slot][subbank] || free_count[subbank] == 0) begin
          continue;
        end
        allowed[bank] = 1'b1;
        expected = {expected, $sformatf(" %0d", subbank)};
        if (surely_ready(subbank, past, settled)) begin
          sure = subbank;
          break;
        end
      end

      if (fifo[lane].size() == 0) begin
        if (observed) begin
          fail($sformatf("handle %s on lane %0d with no cell waiting", hex12(handle), lane));
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          not_ready_run[4 * bank + lane] = 0;
        end
        continue;
      end

      if (observed) begin
        int subbank;
        int bank;
        int address;
        int latency;
        subbank = handle[11:8];
        bank = handle[11:10];
        address = handle[7:0];
        if (handle[9:8] != lane[1:0]) begin
          continue;
        end
        if (!allowed[bank]) begin
          fail($sformatf("lane %0d allocated from sub-bank %0d in cycle %0d; allowed in order:%s",
                         lane, subbank, past, expected));
        end
        if (allocated[subbank][address]) begin
          fail($sformatf("handle %s returned on lane %0d while still allocated", hex12(handle), lane));
        end else if (fresh[subbank] < CELLS && address != fresh[subbank]) begin
          fail($sformatf("handle %s on lane %0d; allocation %0d of sub-bank %0d after reset must return address %0d",
                         hex12(handle), lane, fresh[subbank], subbank, fresh[subbank]));
        end
        if (fresh[subbank] < CELLS) begin
          fresh[subbank]++;
        end
        for (int step = 1; step <= BANKS; step++) begin
          int other;
          other = (last_bank[lane] + step) % BANKS;
          if (other == bank) begin
            break;
          end
          skipped[other] = allowed[other];
        end
        pending = fifo[lane].pop_front();
        allocated[subbank][address] = 1'b1;
        free_count[subbank]--;
        image[subbank][address] = pending.data;
        image_cycle[subbank][address] = past;
        image_known[subbank][address] = 1'b1;
        last_allocation[subbank] = past;
        last_bank[lane] = bank;
        if (accept_history[slot][lane] && pending.accepted != past) begin
          count_waited[lane]++;
        end
        latency = cycle - pending.accepted;
        if (latency != HANDLE_LATENCY + pending.waiting + pending.stalled) begin
          fail($sformatf("handle %s on lane %0d took %0d cycles; W %0d and U %0d give %0d",
                         hex12(handle), lane, latency, pending.waiting, pending.stalled, HANDLE_LATENCY + pending.waiting + pending.stalled));
        end
        if (latency > handle_latency_max[lane]) begin
          handle_latency_max[lane] = latency;
        end
        latency_histogram[latency < 7 ? latency : 7]++;
        stock_add(handle, cycle);
        last_handle[lane] = handle;
      end else begin
        if (sure >= 0) begin
          fail($sformatf("lane %0d did not allocate in cycle %0d although sub-bank %0d was eligible (free count %0d)",
                         lane, past, sure, free_count[sure]));
        end
        skipped = allowed;
        if (accept_history[slot][lane]) begin
          count_waited[lane]++;
        end
        for (int index = 0; index < fifo[lane].size(); index++) begin
          fifo[lane][index].stalled++;
        end
      end

      // a sub-bank with free pointers may be passed over for eight cycles at most
      for (int bank = 0; bank < BANKS; bank++) begin
        int subbank;
        subbank = 4 * bank + lane;
        if (skipped[bank] && settled >= SETTLE_CYCLES && lagged_free(subbank, past) > 0
            && past - last_free[subbank] > FREE_LAG) begin
          not_ready_run[subbank]++;
          if (not_ready_run[subbank] == 9) begin
            fail($sformatf("sub-bank %0d had no ready pointer for 9 cycles with free count %0d", subbank, free_count[subbank]));
          end
        end else begin
          not_ready_run[subbank] = 0;
        end
      end
    end

    // ready policy for the next cycle
    for (int lane = 0; lane < LANES; lane++) begin
      int next;
      next = (past + 1) & (RING - 1);
      if (!core_forced_history[next] && ingress_ready_history[next][lane] != (fifo[lane].size() < 2)) begin
        fail($sformatf("ingress_ready of lane %0d is %0b in cycle %0d with %0d cells waiting",
                       lane, ingress_ready_history[next][lane], past + 1, fifo[lane].size()));
      end
    end
    update_status();
  endtask

  // holding buffers, arbitration and read data
  task automatic check_egress();
    int slot;
    int source;
    logic [15:0] read_set;
    bit [LANES-1:0] blocked;
    slot = cycle & (RING - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      win_history[slot][lane] = 1'b0;
    end
    read_set_history[slot] = '0;
    if (!core_armed || core_forced) begin
      return;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (egress_ready[lane] != (egress_buffer[lane].size() < 2)) begin
        fail($sformatf("egress_ready of lane %0d is %0b with %0d handles held", lane, egress_ready[lane], egress_buffer[lane].size()));
      end
    end

    read_set = '0;
    blocked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int subbank;
      if (egress_buffer[lane].size() == 0) begin
        continue;
      end
      subbank = egress_buffer[lane][0].handle[11:8];
      for (int lower = 0; lower < lane; lower++) begin
        if (egress_buffer[lower].size() != 0 && egress_buffer[lower][0].handle[11:8] == subbank) begin
          blocked[lane] = 1'b1;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      buffered_t head;
      if (egress_buffer[lane].size() == 0) begin
        continue;
      end
      if (blocked[lane]) begin
        count_lost[lane]++;
        continue;
      end
      head = egress_buffer[lane].pop_front();
      win_history[slot][lane] = 1'b1;
      win_handle_history[slot][lane] = head.handle;
      win_accepted_history[slot][lane] = head.accepted;
      read_set[head.handle[11:8]] = 1'b1;
      count_read[lane]++;
    end
    read_set_history[slot] = read_set;

    source = (cycle - READ_LATENCY) & (RING - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      if (win_history[source][lane] && cycle - READ_LATENCY >= 0) begin
        if (!read_valid[lane]) begin
          fail($sformatf("no read data on lane %0d for handle %s", lane, hex12(win_handle_history[source][lane])));
        end else begin
          int latency;
          latency = cycle - win_accepted_history[source][lane];
          if (latency > read_latency_max[lane]) begin
            read_latency_max[lane] = latency;
          end
          if (read_known_history[source][lane] && read_data[256 * lane +: 256] != read_expect_history[source][lane]) begin
            fail($sformatf("read data of handle %s on lane %0d differs from the cell written (bits 31:0 0x%08h, expected 0x%08h)",
                           hex12(win_handle_history[source][lane]), lane, read_data[256 * lane +: 32],
                           read_expect_history[source][lane][31:0]));
          end
          if (measuring) begin
            window_reads++;
          end
          cells_read++;
        end
      end else if (read_valid[lane]) begin
        fail($sformatf("read_valid on lane %0d with no read won five cycles before", lane));
      end
    end
  endtask

  // stimulus of the data path
  localparam int EGRESS_SPARE = 4;

  function automatic handle_t random_stock_handle(int lane, output bit found);
    int start;
    int subbank;
    found = 1'b0;
    if (chance(collision_rate)) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && egress_offer[other]) begin
          subbank = egress_offer_handle[other][11:8];
          if (stock_ready(subbank, read_age)) begin
            found = 1'b1;
            return stock_take(subbank);
          end
        end
      end
    end
    start = random_below(SUBBANKS);
    for (int step = 0; step < SUBBANKS; step++) begin
      subbank = (start + step) % SUBBANKS;
      if (stock_ready(subbank, read_age)) begin
        found = 1'b1;
        return stock_take(subbank);
      end
    end
    return '0;
  endfunction

  // four distinct sub-banks, oldest first, never a whole lane group
  task automatic choose_workload_reads();
    int chosen [$];
    logic [15:0] used;
    int group_uses [LANES];
    for (int group = 0; group < LANES; group++) begin
      group_uses[group] = 0;
    end
    used = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (egress_offer[lane]) begin
        used[egress_offer_handle[lane][11:8]] = 1'b1;
        group_uses[egress_offer_handle[lane][9:8]]++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int best;
      int best_age;
      if (egress_offer[lane]) begin
        continue;
      end
      best = -1;
      best_age = -1;
      for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
        if (used[subbank] || !stock_ready(subbank, read_age) || group_uses[subbank & 3] == 3) begin
          continue;
        end
        if (cycle - stock[subbank][0].returned > best_age) begin
          best = subbank;
          best_age = cycle - stock[subbank][0].returned;
        end
      end
      if (best < 0) begin
        continue;
      end
      used[best] = 1'b1;
      group_uses[best & 3]++;
      egress_offer[lane] = 1'b1;
      egress_offer_handle[lane] = stock_take(best);
    end
  endtask

  task automatic drive_data_path();
    int slot;
    slot = cycle & (RING - 1);
    ingress_ready_history[slot] = ingress_ready;
    for (int lane = 0; lane < LANES; lane++) begin
      accept_history[slot][lane] = 1'b0;
    end

    if (scramble) begin
      ingress_valid = 4'(random32());
      egress_valid = 4'(random32());
      egress_handle = {random32(), random32()};
      for (int word = 0; word < 32; word++) begin
        ingress_data[32 * word +: 32] = random32();
      end
      return;
    end

    // ingress offers
    for (int lane = 0; lane < LANES; lane++) begin
      if (!ingress_offer[lane]) begin
        if (ingress_plan[lane].size() != 0) begin
          ingress_offer[lane] = 1'b1;
          ingress_offer_data[lane] = ingress_plan[lane].pop_front();
        end else if (ingress_rate[lane] > 0 && chance(ingress_rate[lane])) begin
          ingress_offer[lane] = 1'b1;
          ingress_offer_data[lane] = random_cell();
        end
      end
      ingress_valid[lane] = ingress_offer[lane];
      ingress_data[256 * lane +: 256] = ingress_offer[lane] ? ingress_offer_data[lane] : random_cell();
    end

    // egress offers
    if (egress_mode == EGRESS_WORKLOAD) begin
      choose_workload_reads();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!egress_offer[lane]) begin
        if (egress_plan[lane].size() != 0) begin
          egress_offer[lane] = 1'b1;
          egress_offer_handle[lane] = egress_plan[lane].pop_front();
        end else if (egress_mode == EGRESS_RANDOM && chance(egress_rate)) begin
          bit found;
          egress_offer_handle[lane] = random_stock_handle(lane, found);
          egress_offer[lane] = found;
        end else if (egress_mode == EGRESS_SPARE) begin
          egress_offer[lane] = 1'b1;
          egress_offer_handle[lane] = spare_handle(random_below(SUBBANKS));
        end
      end
      egress_valid[lane] = egress_offer[lane];
      egress_handle[12 * lane +: 12] = egress_offer[lane] ? egress_offer_handle[lane] : 12'(random32());
    end

    // handshakes
    for (int lane = 0; lane < LANES; lane++) begin
      if (ingress_valid[lane] && ingress_ready[lane]) begin
        ingress_offer[lane] = 1'b0;
        if (!core_forced) begin
          accept_history[slot][lane] = 1'b1;
          accept_data_history[slot][lane] = ingress_offer_data[lane];
          count_accepted[lane]++;
          cells_written++;
          if (measuring) begin
            window_writes++;
          end
        end
      end
      if (egress_valid[lane] && egress_ready[lane]) begin
        buffered_t entry;
        egress_offer[lane] = 1'b0;
        if (!core_forced) begin
          entry.handle = egress_offer_handle[lane];
          entry.accepted = cycle;
          egress_buffer[lane].push_back(entry);
        end
      end
    end
    if (measuring) begin
      window_cycles++;
    end
  endtask

  // reset views at the edge ending the cycle
  task automatic end_cycle();
    int slot;
    bit phase;
    slot = cycle & (RING - 1);
    phase = axi_clk_phase === 1'b1;
    core_forced_history[slot] = core_forced;
    since_reset_history[slot] = since_core_reset;
    since_core_reset = core_forced ? 0 : since_core_reset + 1;

    // axi_clk_phase against the pins
    if (phase_armed) begin
      if (!phase && !phase_previous) begin
        fail("axi_clk_phase low in two cycles in a row");
      end
      if (phase && phase_previous && !(pin_low_within(1'b1, cycle - 6, cycle - 1) && pin_low_within(1'b0, cycle - 8, cycle - 1))) begin
        fail("axi_clk_phase high in two cycles in a row outside a joint reset");
      end
    end
    if (core_low_run >= 6 && register_low_run >= 6 && !phase && register_armed) begin
      fail("axi_clk_phase low while both resets have been asserted for six cycles");
    end
    if (phase && phase_previous) begin
      joint_run = 1'b1;
      register_hold = 1'b1;
    end else if (!phase && joint_run) begin
      joint_run = 1'b0;
      joint_restart = 1'b1;
      joint_runs++;
      if (joint_release >= 0) begin
        $display("joint reset: first release sampled in cycle %0d, axi_clk_phase low again in cycle %0d (offset %0d)",
                 joint_release, cycle, cycle - joint_release);
        if (cycle - joint_release < 1 || cycle - joint_release > 6) begin
          fail($sformatf("divider restarted %0d cycles after the first reset release", cycle - joint_release));
        end
      end
      joint_release = -1;
      phase_armed = 1'b1;
    end else if (phase && !phase_previous && joint_restart) begin
      joint_restart = 1'b0;
      register_hold_release = 1'b1;
    end

    // synchronizers
    core_sync3 = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = core_pin;
    if (!core_pin) begin
      core_last_low = cycle;
      core_low_run++;
    end else begin
      core_low_run = 0;
    end
    if (!register_pin) begin
      register_last_low = cycle;
      register_low_run++;
    end else begin
      register_low_run = 0;
    end
    if (core_pin && !core_pin_previous && !register_pin_previous || register_pin && !register_pin_previous && !core_pin_previous) begin
      if (joint_release < 0 && core_low_run_previous >= 2 && register_low_run_previous >= 2) begin
        joint_release = cycle;
      end
    end
    core_pin_previous = core_pin;
    register_pin_previous = register_pin;
    core_low_run_previous = core_low_run;
    register_low_run_previous = register_low_run;
    if (phase) begin
      register_sync3 = register_sync2;
      register_sync2 = register_sync1;
      register_sync1 = register_pin;
      if (register_hold_release) begin
        register_hold = 1'b0;
        register_hold_release = 1'b0;
      end
    end
    phase_previous = phase;
    cycle++;
  endtask

  int cycle_limit = 20000;

  event cycle_done;

  // the whole bench advances here, once per cycle, between the edges
  always @(negedge clk) begin
    rst_n = core_pin;
    axi_rst_n = register_pin;

    core_forced = !(core_sync2 && core_sync3);
    if (core_forced) begin
      if (!core_armed || !core_forced_history[(cycle - 1) & (RING - 1)]) begin
        core_first_forced = cycle;
      end
      core_armed = 1'b1;
      clear_core_model();
      if (hold_reset_valids) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (egress_offer[lane] && egress_offer_handle[lane][7:0] < 8'd192) begin
            egress_offer_handle[lane] = spare_handle(egress_offer_handle[lane][11:8]);
          end
        end
      end
    end
    if (register_low() && register_sync3 == 1'b0) begin
      register_armed = 1'b1;
      for (int group = 0; group < LANES; group++) begin
        threshold_model[group] = '0;
      end
    end

    check_outputs();
    check_allocations();
    check_egress();
    drive_data_path();
    if (scramble) begin
      s_axi_awvalid = random32() % 2;
      s_axi_wvalid = random32() % 2;
      s_axi_arvalid = random32() % 2;
      s_axi_bready = random32() % 2;
      s_axi_rready = random32() % 2;
      s_axi_awaddr = 12'(random32());
      s_axi_araddr = 12'(random32());
      s_axi_wdata = random32();
      s_axi_wstrb = 4'(random32());
    end else if (register_armed) begin
      if (phase_previous) begin
        register_advance();
      end
      if (axi_clk_phase === 1'b1) begin
        register_sample();
      end
    end
    end_cycle();

    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  // run control
  task automatic finish_run();
    $display("handle latency max per lane: %0d %0d %0d %0d; read latency max per lane: %0d %0d %0d %0d",
             handle_latency_max[0], handle_latency_max[1], handle_latency_max[2], handle_latency_max[3],
             read_latency_max[0], read_latency_max[1], read_latency_max[2], read_latency_max[3]);
    $display("cells written %0d, cells read %0d, register transfers %0d writes %0d reads, %0d dropped by reset",
             cells_written, cells_read, writes_done, reads_done, transfers_dropped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed in test %s", errors, test_name);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic bit quiet(bit ignore_waiting);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!ignore_waiting && fifo[lane].size() != 0) begin
        return 1'b0;
      end
      if (egress_buffer[lane].size() != 0 || egress_offer[lane] || egress_plan[lane].size() != 0) begin
        return 1'b0;
      end
      if (ingress_plan[lane].size() != 0 || (!ignore_waiting && ingress_offer[lane])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      ingress_rate[lane] = 0;
    end
    egress_mode = EGRESS_NONE;
  endtask

  task automatic wait_quiet(bit ignore_waiting = 1'b0);
    int guard;
    guard = 0;
    stop_traffic();
    while (!quiet(ignore_waiting) && guard < 5000) begin
      tick();
      guard++;
    end
    if (guard >= 5000) begin
      fail("data path did not go idle");
    end
    run_cycles(8 + IDLE_CYCLES);
  endtask

  task automatic wait_for(int count, ref int done, input string what);
    int guard;
    guard = 0;
    while (done < count && guard < 400) begin
      tick();
      guard++;
    end
    if (done < count) begin
      fail($sformatf("register %s did not complete", what));
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    write_t transfer;
    int target;
    transfer.address = address;
    transfer.data = data;
    transfer.strobe = strobe;
    transfer.response = mapped(address) ? 2'b00 : 2'b10;
    target = writes_done + write_queue.size() + (write_state != IDLE ? 1 : 0) + 1;
    write_queue.push_back(transfer);
    wait_for(target, writes_done, $sformatf("write of 0x%03h", address));
  endtask

  task automatic queue_read(logic [11:0] address, bit check, logic [31:0] wanted = 0);
    read_t transfer;
    transfer.address = address;
    transfer.response = mapped(address) ? 2'b00 : 2'b10;
    transfer.check = check;
    transfer.wanted = check ? wanted : 32'h0;
    transfer.mask = 32'hFFFFFFFF;
    read_queue.push_back(transfer);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    int target;
    target = reads_done + read_queue.size() + (read_state != IDLE ? 1 : 0) + 1;
    queue_read(address, 1'b0);
    wait_for(target, reads_done, $sformatf("read of 0x%03h", address));
    data = read_results.size() != 0 ? read_results[$] : 32'hX;
  endtask

  task automatic register_check(logic [11:0] address, logic [31:0] wanted);
    int target;
    target = reads_done + read_queue.size() + (read_state != IDLE ? 1 : 0) + 1;
    queue_read(address, 1'b1, wanted);
    wait_for(target, reads_done, $sformatf("read of 0x%03h", address));
  endtask

  // every free count, counter and status bit against the model
  task automatic audit(bit ignore_waiting = 1'b0);
    wait_quiet(ignore_waiting);
    for (int group = 0; group < LANES; group++) begin
      register_check(12'h020 + 12'(4 * group), 32'(group_free(group)));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      register_check(12'h100 + 12'(32 * lane), count_accepted[lane]);
      register_check(12'h104 + 12'(32 * lane), count_waited[lane]);
      register_check(12'h108 + 12'(32 * lane), count_read[lane]);
      register_check(12'h10C + 12'(32 * lane), count_lost[lane]);
      register_check(12'h110 + 12'(32 * lane), count_bad_free[lane]);
    end
    register_check(12'h000, {28'h0, status_model});
    $display("audit at cycle %0d: free counts %0d %0d %0d %0d, bad frees %0d %0d %0d %0d", cycle,
             group_free(0), group_free(1), group_free(2), group_free(3),
             count_bad_free[0], count_bad_free[1], count_bad_free[2], count_bad_free[3]);
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while ((core_forced || core_sync2 == 1'b0 || core_sync3 == 1'b0) && guard < 100) begin
      tick();
      guard++;
    end
  endtask

  task automatic wait_register_ready();
    int guard;
    guard = 0;
    while ((register_low() || register_hold_release || joint_restart || joint_run) && guard < 100) begin
      tick();
      guard++;
    end
    if (guard >= 100) begin
      fail("register bus stayed in reset");
    end
  endtask

  // joint reset from random inputs
  task automatic power_up();
    scramble = 1'b1;
    run_cycles(3 + random_below(8));
    core_pin = 1'b0;
    register_pin = 1'b0;
    run_cycles(4);
    scramble = 1'b0;
    ingress_valid = '0;
    egress_valid = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    run_cycles(6 + random_below(4));
    core_pin = 1'b1;
    register_pin = 1'b1;
    wait_core_ready();
    wait_register_ready();
    run_cycles(2);
    if (!core_armed || !register_armed || !phase_armed) begin
      fail($sformatf("reset not seen at the ports (core %0b, register bus %0b, divider %0b)", core_armed, register_armed, phase_armed));
    end
  endtask

  // reads of every handle the bench holds
  task automatic drain();
    int guard;
    guard = 0;
    stop_traffic();
    egress_mode = EGRESS_RANDOM;
    egress_rate = 100;
    collision_rate = 0;
    read_age = 1;
    while ((stock_total != 0 || !quiet(1'b0)) && guard < 3000) begin
      tick();
      guard++;
    end
    egress_mode = EGRESS_NONE;
    if (guard >= 3000) begin
      fail("handles left unread");
    end
  endtask

  // release on the cycle whose axi_clk_phase is the one asked for
  task automatic align_phase(bit phase);
    if ((!phase_previous) != phase) begin
      tick();
    end
  endtask

  // sustained four writes and four reads per cycle
  task automatic test_workload();
    real write_rate;
    real read_rate;
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      ingress_rate[lane] = 100;
    end
    egress_mode = EGRESS_WORKLOAD;
    read_age = 40;
    run_cycles(60);
    measuring = 1'b1;
    run_cycles(1000);
    measuring = 1'b0;
    write_rate = real'(window_writes) / real'(window_cycles);
    read_rate = real'(window_reads) / real'(window_cycles);
    $display("FIGURE write_cells_per_cycle %0.3f", write_rate);
    $display("FIGURE read_cells_per_cycle %0.3f", read_rate);
    $display("handle latency histogram 2:%0d 3:%0d 4:%0d 5+:%0d", latency_histogram[2], latency_histogram[3],
             latency_histogram[4], latency_histogram[5] + latency_histogram[6] + latency_histogram[7]);
    if (window_writes != 4 * window_cycles || window_reads != 4 * window_cycles) begin
      fail($sformatf("workload moved %0d writes and %0d reads in %0d cycles", window_writes, window_reads, window_cycles));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (handle_latency_max[lane] != HANDLE_LATENCY || read_latency_max[lane] != READ_LATENCY + 1) begin
        fail($sformatf("lane %0d: longest handle latency %0d, longest read latency %0d in the workload",
                       lane, handle_latency_max[lane], read_latency_max[lane]));
      end
    end
    drain();
    audit();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // random traffic with gaps, collisions and full holding buffers
  task automatic test_random();
    power_up();
    register_background = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ingress_rate[lane] = 30 + random_below(71);
      end
      egress_mode = EGRESS_RANDOM;
      egress_rate = 40 + random_below(61);
      collision_rate = 30 + random_below(51);
      read_age = 1 + random_below(30);
      run_cycles(300);
      egress_rate = 100;
      collision_rate = 100;
      read_age = 1;
      run_cycles(40);
    end
    register_background = 1'b0;
    drain();
    audit();
  endtask

  // a lane group read whole for one, two and three cycles under full-rate ingress
  task automatic block_group(int group, int cycles);
    for (int step = 0; step < cycles; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int subbank;
        subbank = 4 * lane + group;
        if (!stock_ready(subbank, 1)) begin
          fail($sformatf("no handle in sub-bank %0d to block group %0d", subbank, group));
        end else begin
          egress_plan[lane].push_back(stock_take(subbank));
        end
      end
    end
  endtask

  task automatic test_overflow();
    int expected [4] = '{3, 4, 4, 5};
    int lengths [4] = '{1, 1, 2, 3};
    power_up();
    for (int group = 0; group < LANES; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ingress_rate[lane] = 100;
      end
      run_cycles(40);
      for (int index = 0; index < 4; index++) begin
        handle_latency_max[group] = 0;
        block_group(group, lengths[index]);
        run_cycles(16);
        $display("lane %0d, group read for %0d cycle(s): longest handle latency %0d", group, lengths[index], handle_latency_max[group]);
        if (handle_latency_max[group] != expected[index]) begin
          fail($sformatf("lane %0d: longest handle latency %0d after block %0d, expected %0d",
                         group, handle_latency_max[group], index, expected[index]));
        end
        if (index != 0) begin
          ingress_rate[group] = 0;
          run_cycles(4);
          ingress_rate[group] = 100;
        end
      end
      drain();
    end
    audit();
  endtask

  // all egress lanes on one group for 68 cycles, then the group filled
  task automatic test_group_read();
    int group;
    int held;
    int low_run;
    int guard;
    power_up();
    group = random_below(LANES);
    for (int index = 0; index < 300; index++) begin
      ingress_plan[group].push_back(random_cell());
    end
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (stock[4 * lane + group].size() < 68) begin
        fail($sformatf("sub-bank %0d holds only %0d handles", 4 * lane + group, stock[4 * lane + group].size()));
      end
      for (int index = 0; index < 68 && stock[4 * lane + group].size() != 0; index++) begin
        egress_plan[lane].push_back(stock_take(4 * lane + group));
      end
    end
    ingress_rate[group] = 100;
    run_cycles(80);

    // fill until ready stays low
    low_run = 0;
    guard = 0;
    while (low_run < 40 && guard < 2000) begin
      tick();
      guard++;
      low_run = ingress_ready[group] ? 0 : low_run + 1;
    end
    ingress_rate[group] = 0;
    run_cycles(8 + IDLE_CYCLES);
    held = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      held += stock[4 * bank + group].size();
    end
    $display("group %0d full at cycle %0d with %0d handles held and %0d cells waiting", group, cycle, held, fifo[group].size());
    if (held != GROUP_CELLS) begin
      fail($sformatf("group %0d took %0d cells before ingress_ready stayed low", group, held));
    end
    register_check(12'h020 + 12'(4 * group), 32'(GROUP_CELLS - held));
    drain();
    audit();
  endtask

  // a full group freed by seven cells per sub-bank
  task automatic test_stranded();
    int waited_before [LANES];
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < GROUP_CELLS + 2; index++) begin
        ingress_plan[lane].push_back(random_cell());
      end
    end
    wait_quiet(1'b1);
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      if (stock[subbank].size() != CELLS) begin
        fail($sformatf("sub-bank %0d holds %0d handles when full", subbank, stock[subbank].size()));
      end
    end
    for (int group = 0; group < LANES; group++) begin
      register_check(12'h020 + 12'(4 * group), 32'h0);
    end

    for (int index = 0; index < 7; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          egress_plan[lane].push_back(stock_take(4 * lane + bank));
        end
      end
    end
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      waited_before[lane] = count_waited[lane];
      for (int index = 0; index < 7 * BANKS - 2; index++) begin
        ingress_plan[lane].push_back(random_cell());
      end
    end
    wait_quiet(1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d of the %0d cells after the frees waited", lane, count_waited[lane] - waited_before[lane], 7 * BANKS - 2);
      if (fifo[lane].size() != 0) begin
        fail($sformatf("lane %0d still has %0d cells waiting with %0d pointers free", lane, fifo[lane].size(), group_free(lane)));
      end
    end
    for (int group = 0; group < LANES; group++) begin
      register_check(12'h020 + 12'(4 * group), 32'h0);
    end

    // one pointer at a time into an empty sub-bank
    // Each free leaves a sub-bank with a single ready pointer, which is taken
    // before the next free, so its prefetch words alternate between one pointer
    // and none.
    for (int round = 0; round < 3; round++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          egress_plan[lane].push_back(stock_take(4 * lane + bank));
        end
      end
      wait_quiet();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < BANKS; index++) begin
          ingress_plan[lane].push_back(random_cell());
        end
      end
      wait_quiet(1'b1);
      for (int lane = 0; lane < LANES; lane++) begin
        if (fifo[lane].size() != 0) begin
          fail($sformatf("round %0d: lane %0d still has %0d cells waiting after one free per sub-bank", round, lane, fifo[lane].size()));
        end
      end
    end
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      if (stock[subbank].size() != CELLS) begin
        fail($sformatf("sub-bank %0d holds %0d handles after the single frees", subbank, stock[subbank].size()));
      end
    end
    drain();
    audit();
  endtask

  // reads by lane group
  // The four egress lanes read the four members of one group together, so that
  // every member frees a pointer in every cycle.
  task automatic free_by_group(ref handle_t freed [LANES][$]);
    for (int group = 0; group < LANES; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (stock[4 * lane + group].size() != 0) begin
          handle_t handle;
          handle = stock_take(4 * lane + group);
          egress_plan[lane].push_back(handle);
          freed[lane].push_back(handle);
        end
      end
    end
    wait_quiet();
  endtask

  // reads in random order
  task automatic free_at_random(ref handle_t freed [LANES][$]);
    while (stock_total != 0) begin
      int start;
      int lane;
      start = random_below(SUBBANKS);
      lane = random_below(LANES);
      for (int step = 0; step < SUBBANKS; step++) begin
        if (stock[(start + step) % SUBBANKS].size() != 0) begin
          handle_t handle;
          handle = stock_take((start + step) % SUBBANKS);
          egress_plan[lane].push_back(handle);
          freed[lane].push_back(handle);
          break;
        end
      end
    end
    wait_quiet();
  endtask

  // second reads
  // Each freed handle is read again, and so is the last address allocated in each
  // group, in every member, and one address of every row of 32 that has not been
  // handed out since the reset. All of them must count as bad frees.
  task automatic read_again(ref handle_t freed [LANES][$], input int issued_rows = CELLS / 32);
    int bad_before [LANES];
    int expected;
    expected = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      bad_before[lane] = count_bad_free[lane];
      expected += freed[lane].size() + BANKS;
      while (freed[lane].size() != 0) begin
        egress_plan[lane].push_back(freed[lane].pop_back());
      end
    end
    for (int group = 0; group < LANES; group++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        egress_plan[bank].push_back({bank[1:0], group[1:0], last_handle[group][7:0]});
        for (int row = issued_rows; row < CELLS / 32; row++) begin
          egress_plan[bank].push_back({bank[1:0], group[1:0], 8'(32 * row + random_below(32))});
          expected++;
        end
      end
    end
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      expected -= count_bad_free[lane] - bad_before[lane];
    end
    if (expected != 0) begin
      fail($sformatf("%0d second reads found their pointer allocated", expected));
    end
    audit();
  endtask

  // groups filled to the last pointer
  task automatic fill_groups();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < GROUP_CELLS; index++) begin
        ingress_plan[lane].push_back(random_cell());
      end
    end
    wait_quiet();
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      if (stock[subbank].size() != CELLS) begin
        fail($sformatf("sub-bank %0d holds %0d handles when its group is full", subbank, stock[subbank].size()));
      end
    end
    audit();
  endtask

  // pointer churn
  task automatic test_churn();
    handle_t freed [LANES][$];
    power_up();

    // fresh pointers in steps of 32
    // Each step ends on a new block of 32 addresses, so the second reads of the
    // last address cover every block.
    for (int row = 0; row < 8; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 4 * 32; index++) begin
          ingress_plan[lane].push_back(random_cell());
        end
      end
      wait_quiet();
      for (int lane = 0; lane < LANES; lane++) begin
        if (last_handle[lane][7:0] != 8'(32 * row + 31)) begin
          fail($sformatf("lane %0d: last fresh handle %s after row %0d", lane, hex12(last_handle[lane]), row));
        end
      end
      free_by_group(freed);
      read_again(freed, row + 1);
    end

    // reallocation of freed pointers
    for (int round = 0; round < 3; round++) begin
      fill_groups();
      if (round == 1) begin
        free_at_random(freed);
      end else begin
        free_by_group(freed);
      end
      read_again(freed);
    end
  endtask

  // refills in irregular order
  task automatic test_refill();
    handle_t freed [LANES][$];
    power_up();
    fill_groups();
    free_by_group(freed);
    read_again(freed);

    // one member allocating alone
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < GROUP_CELLS / 2; index++) begin
        ingress_plan[lane].push_back(random_cell());
      end
    end
    wait_quiet();
    for (int group = 0; group < LANES; group++) begin
      for (int member = 0; member < BANKS; member++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int index = 0; index < 32 && bank != member; index++) begin
            egress_plan[bank].push_back(stock_take(4 * bank + group));
          end
        end
        run_cycles(2);
        for (int index = 0; index < 24; index++) begin
          ingress_plan[group].push_back(random_cell());
        end
        wait_quiet();
      end
    end
    drain();
    audit();

    // random traffic near full
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ingress_rate[lane] = 100;
      end
      egress_mode = EGRESS_RANDOM;
      egress_rate = 50 + random_below(51);
      collision_rate = random_below(60);
      read_age = 1 + random_below(40);
      run_cycles(250);
    end
    drain();
    audit();
    fill_groups();
    free_at_random(freed);
    read_again(freed);
  endtask

  // bad frees: never issued, twice on one cycle, read twice, held across a core reset
  task automatic test_bad_free();
    handle_t handle;
    handle_t stale [$];
    int pairs [4][2] = '{'{1, 3}, '{0, 2}, '{2, 3}, '{0, 1}};
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 40; index++) begin
        ingress_plan[lane].push_back(random_cell());
      end
    end
    wait_quiet();

    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 3; index++) begin
        egress_plan[lane].push_back(spare_handle(random_below(SUBBANKS)));
      end
    end
    run_cycles(20);

    for (int pair = 0; pair < 4; pair++) begin
      handle = stock_take(random_below(SUBBANKS));
      egress_plan[pairs[pair][0]].push_back(handle);
      egress_plan[pairs[pair][1]].push_back(handle);
      run_cycles(12);
    end

    handle = stock_take(5);
    egress_plan[0].push_back(handle);
    run_cycles(15);
    egress_plan[2].push_back(handle);
    run_cycles(15);
    audit();

    // handles held across a core reset, presented before any new cell
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      for (int index = 0; index < stock[subbank].size(); index++) begin
        stale.push_back(stock[subbank][index].handle);
      end
    end
    core_pin = 1'b0;
    run_cycles(4);
    core_pin = 1'b1;
    for (int index = 0; index < stale.size(); index++) begin
      egress_plan[index % LANES].push_back(stale[index]);
    end
    wait_core_ready();
    $display("%0d handles held across the core reset presented from cycle %0d", stale.size(), cycle);
    audit();
    for (int group = 0; group < LANES; group++) begin
      if (group_free(group) != GROUP_CELLS) begin
        fail($sformatf("group %0d has free count %0d after reading only stale handles", group, group_free(group)));
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < GROUP_CELLS; index++) begin
        ingress_plan[lane].push_back(random_cell());
      end
    end
    wait_quiet();
    for (int group = 0; group < LANES; group++) begin
      register_check(12'h020 + 12'(4 * group), 32'h0);
    end
    stale_full();
    fill_groups();
    drain();
    audit();
  endtask

  // every pointer allocated, then a core reset and every held handle read
  // Every read must count as a bad free and leave the free counts at 1,024. Lane l
  // reads the sub-banks with s mod 4 = l, so the lanes never meet on one sub-bank
  // and the whole bitmap is looked up in about 1,024 cycles.
  task automatic stale_full();
    handle_t stale [LANES][$];
    int presented;
    presented = 0;
    for (int subbank = 0; subbank < SUBBANKS; subbank++) begin
      if (stock[subbank].size() != CELLS) begin
        fail($sformatf("sub-bank %0d holds %0d handles before the core reset", subbank, stock[subbank].size()));
      end
      while (stock[subbank].size() != 0) begin
        stale[subbank % LANES].push_back(stock_take(subbank));
        presented++;
      end
    end
    core_pin = 1'b0;
    run_cycles(4);
    core_pin = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      while (stale[lane].size() != 0) begin
        egress_plan[lane].push_back(stale[lane].pop_front());
      end
    end
    wait_core_ready();
    $display("%0d handles of full groups held across the core reset presented from cycle %0d", presented, cycle);
    audit();
  endtask

  // each reset alone in mid-traffic, with every valid held across its assertion
  task automatic traffic_on(int ingress, int egress);
    for (int lane = 0; lane < LANES; lane++) begin
      ingress_rate[lane] = ingress;
    end
    egress_mode = EGRESS_RANDOM;
    egress_rate = egress;
    collision_rate = 30;
    read_age = 1;
  endtask

  task automatic test_reset_alone();
    logic [31:0] value;
    power_up();

    // core reset at both phases of axi_clk
    for (int phase = 0; phase < 2; phase++) begin
      traffic_on(100, 100);
      run_cycles(60);
      hold_reset_valids = 1'b1;
      egress_mode = EGRESS_SPARE;
      run_cycles(2);
      core_pin = 1'b0;
      run_cycles(4);
      align_phase(phase[0]);
      core_pin = 1'b1;
      wait_core_ready();
      $display("core reset released with axi_clk_phase %0d; ports ready again in cycle %0d", phase, cycle);
      run_cycles(3);
      hold_reset_valids = 1'b0;
      traffic_on(100, 100);
      run_cycles(60);
      drain();
    end

    // register reads while the core is in reset
    core_pin = 1'b0;
    run_cycles(4);
    for (int group = 0; group < LANES; group++) begin
      register_check(12'h020 + 12'(4 * group), 32'd1024);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      register_check(12'h100 + 12'(32 * lane), 32'h0);
      register_check(12'h110 + 12'(32 * lane), 32'h0);
    end
    register_write(12'h000, 32'hF);
    register_check(12'h000, 32'h0);
    core_pin = 1'b1;
    wait_core_ready();
    traffic_on(60, 60);
    run_cycles(40);

    // register-bus reset at both phases, with transfers held across it
    for (int phase = 0; phase < 2; phase++) begin
      for (int group = 0; group < LANES; group++) begin
        register_write(12'h010 + 12'(4 * group), 32'h100 + 32'(group));
        register_check(12'h010 + 12'(4 * group), 32'h100 + 32'(group));
      end
      hold_reset_valids = 1'b1;
      register_write_queue_only(12'h014, 32'h001);
      queue_read(12'h024, 1'b0);
      run_cycles(2);
      register_pin = 1'b0;
      run_cycles(8);
      align_phase(phase[0]);
      register_pin = 1'b1;
      wait_register_ready();
      $display("register-bus reset released with axi_clk_phase %0d; bus free again in cycle %0d", phase, cycle);
      register_write_queue_only(12'h01C, 32'h0AB);
      queue_read(12'h018, 1'b1, 32'h0);
      run_cycles(30);
      hold_reset_valids = 1'b0;
      if (!write_offered_at_free || !read_offered_at_free) begin
        fail($sformatf("no write and read offered in the first register cycle after the reset (cycle %0d)", bus_free_cycle));
      end
      register_check(12'h010, 32'h0);
      register_check(12'h014, register_expect(12'h014));
      register_check(12'h018, 32'h0);
      register_check(12'h01C, 32'h0AB);
      register_write(12'h014, 32'h0);
      register_write(12'h01C, 32'h0);
    end
    drain();
    audit();
  endtask

  task automatic register_write_queue_only(logic [11:0] address, logic [31:0] data);
    write_t transfer;
    transfer.address = address;
    transfer.data = data;
    transfer.strobe = 4'hF;
    transfer.response = mapped(address) ? 2'b00 : 2'b10;
    write_queue.push_back(transfer);
  endtask

  // joint resets at the minimum length, released together and in both orders
  task automatic test_reset_joint();
    int core_delay;
    int register_delay;
    int first_allowed;
    power_up();
    for (int variant = 0; variant < 9; variant++) begin
      core_delay = variant >= 1 && variant <= 4 ? 0 : (variant == 0 ? 0 : variant - 4);
      register_delay = variant >= 1 && variant <= 4 ? variant : 0;
      traffic_on(80, 70);
      register_background = 1'b1;
      run_cycles(30 + random_below(8));
      register_background = 1'b0;
      hold_reset_valids = 1'b1;
      egress_mode = EGRESS_SPARE;
      register_write_queue_only(12'h010 + 12'(4 * (variant % 4)), 32'h001);
      run_cycles(1);

      // assertion staggered by up to two cycles, overlap of eight
      if (variant % 3 == 1) begin
        core_pin = 1'b0;
        run_cycles(2);
      end else if (variant % 3 == 2) begin
        register_pin = 1'b0;
        run_cycles(2);
      end
      core_pin = 1'b0;
      register_pin = 1'b0;
      run_cycles(8);
      if (core_delay == 0 && register_delay == 0) begin
        core_pin = 1'b1;
        register_pin = 1'b1;
      end else if (register_delay != 0) begin
        core_pin = 1'b1;
        run_cycles(register_delay);
        register_pin = 1'b1;
      end else begin
        register_pin = 1'b1;
        run_cycles(core_delay);
        core_pin = 1'b1;
      end

      // an access in the first cycle the register bus allows
      register_write_queue_only(12'h01C, 32'h055 + 32'(variant));
      queue_read(12'h01C, 1'b0);
      wait_register_ready();
      first_allowed = cycle;
      wait_core_ready();
      run_cycles(3);
      hold_reset_valids = 1'b0;
      traffic_on(80, 70);
      run_cycles(30);
      $display("joint reset %0d (core released %0d, register bus %0d cycles after the other): register bus free in cycle %0d, write offered %0b, read offered %0b",
               variant, core_delay, register_delay, bus_free_cycle, write_offered_at_free, read_offered_at_free);
      if (!write_offered_at_free || !read_offered_at_free || bus_free_cycle != first_allowed) begin
        fail($sformatf("no write and read offered in the first register cycle after the joint reset (cycle %0d)", first_allowed));
      end
      register_check(12'h01C, 32'h055 + 32'(variant));
      register_write(12'h01C, 32'h0);
      for (int group = 0; group < LANES; group++) begin
        register_write(12'h010 + 12'(4 * group), 32'h0);
      end
    end
    drain();
    audit();
  endtask

  // register map, strobes, responses, thresholds and status
  task automatic test_registers();
    logic [11:0] unmapped [12] = '{12'h004, 12'h008, 12'h00C, 12'h030, 12'h03C, 12'h080, 12'h0FC,
                                  12'h114, 12'h118, 12'h11C, 12'h180, 12'hFFC};
    logic [31:0] value;
    int group;
    handle_t handle;
    power_up();

    // reset values
    register_check(12'h000, 32'h0);
    for (int index = 0; index < LANES; index++) begin
      register_check(12'h010 + 12'(4 * index), 32'h0);
      register_check(12'h020 + 12'(4 * index), 32'd1024);
      for (int offset = 0; offset < 5; offset++) begin
        register_check(12'h100 + 12'(32 * index + 4 * offset), 32'h0);
      end
    end

    // unmapped addresses
    for (int index = 0; index < 12; index++) begin
      register_write(unmapped[index], 32'hFFFFFFFF);
      register_check(unmapped[index], 32'h0);
    end
    for (int index = 0; index < LANES; index++) begin
      register_check(12'h010 + 12'(4 * index), 32'h0);
    end

    // strobes, width and ignored address bits
    register_write(12'h010, 32'hFFFFFFFF, 4'h1);
    register_check(12'h010, 32'h0FF);
    register_write(12'h011, 32'h00000500, 4'h2);
    register_check(12'h013, 32'h5FF);
    register_write(12'h010, 32'hFFFF0000, 4'hC);
    register_check(12'h010, 32'h5FF);
    register_write(12'h014, 32'hFFFFFFFF, 4'h3);
    register_check(12'h014, 32'h7FF);
    register_write(12'h018, 32'h12345678, 4'h0);
    register_check(12'h018, 32'h0);
    register_write(12'h01E, 32'h00000321);
    register_check(12'h01C, 32'h321);
    for (int index = 0; index < LANES; index++) begin
      register_write(12'h010 + 12'(4 * index), 32'h0);
    end

    // read-only registers
    register_write(12'h020, 32'h0);
    register_write(12'h02C, 32'h5);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 5; offset++) begin
        register_write(12'h100 + 12'(32 * lane + 4 * offset), 32'hFFFFFFFF);
      end
    end
    audit();

    // a read and a write in the same register cycle
    register_write_queue_only(12'h018, 32'h2AA);
    queue_read(12'h018, 1'b0);
    run_cycles(20);
    value = read_results[$];
    if (value != 32'h0 && value != 32'h2AA) begin
      fail($sformatf("THRESHOLD[2] read beside its write returned 0x%08h", value));
    end
    register_check(12'h018, 32'h2AA);
    register_write(12'h018, 32'h0);

    // a second write waits while a response is held
    bready_stall = 1'b1;
    write_pipelined = 1'b1;
    register_write_queue_only(12'h014, 32'h011);
    run_cycles(12);
    register_write_queue_only(12'h014, 32'h022);
    run_cycles(12);
    if (write_state != RESPONSE || !write_next_active) begin
      fail("second write not held off while bready is low");
    end
    bready_stall = 1'b0;
    run_cycles(20);
    write_pipelined = 1'b0;
    register_check(12'h014, 32'h022);
    register_write(12'h014, 32'h0);

    // counters: waited, lost and bad frees
    for (int lane = 0; lane < LANES; lane++) begin
      ingress_rate[lane] = 100;
    end
    run_cycles(30);
    block_group(1, 2);
    run_cycles(10);
    stop_traffic();
    run_cycles(10);
    handle = stock_take(6);
    egress_plan[0].push_back(handle);
    egress_plan[1].push_back(stock_take(6));
    egress_plan[2].push_back(handle);
    egress_plan[3].push_back(spare_handle(3));
    run_cycles(20);
    audit();

    // status: set, sticky, cleared, set again
    register_write(12'h000, 32'hF);
    register_check(12'h000, 32'h0);
    group = 2;
    register_write(12'h010 + 12'(4 * group), 32'(group_free(group) - 4));
    for (int index = 0; index < 10; index++) begin
      ingress_plan[group].push_back(random_cell());
    end
    wait_quiet();
    register_check(12'h000, 32'h1 << group);
    for (int index = 0; index < 10; index++) begin
      egress_plan[index % LANES].push_back(stock_take(4 * (index % 4) + group));
    end
    wait_quiet();
    register_check(12'h000, 32'h1 << group);
    register_write(12'h000, 32'h1 << group, 4'h0);
    register_check(12'h000, 32'h1 << group);
    register_write(12'h000, 32'hF);
    run_cycles(4);
    register_check(12'h000, 32'h0);
    for (int index = 0; index < 10; index++) begin
      ingress_plan[group].push_back(random_cell());
    end
    wait_quiet();
    register_check(12'h000, 32'h1 << group);
    register_write(12'h000, 32'h1 << group);
    run_cycles(4);
    register_check(12'h000, 32'h1 << group);
    register_write(12'h010 + 12'(4 * group), 32'h0);
    register_write(12'h000, 32'hF);
    register_check(12'h000, 32'h0);
    drain();
    audit();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int warm = 0; warm < 8; warm++) begin
      void'(random32());
    end
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": begin
        cycle_limit = 4000;
        test_workload();
      end
      "random": begin
        cycle_limit = 4000;
        test_random();
      end
      "overflow": begin
        cycle_limit = 4000;
        test_overflow();
      end
      "group_read": begin
        cycle_limit = 4000;
        test_group_read();
      end
      "stranded": begin
        cycle_limit = 5000;
        test_stranded();
      end
      "bad_free": begin
        cycle_limit = 10000;
        test_bad_free();
      end
      "reset_alone": begin
        cycle_limit = 4000;
        test_reset_alone();
      end
      "reset_joint": begin
        cycle_limit = 4000;
        test_reset_joint();
      end
      "registers": begin
        cycle_limit = 4000;
        test_registers();
      end
      "churn": begin
        cycle_limit = 30000;
        test_churn();
      end
      "refill": begin
        cycle_limit = 20000;
        test_refill();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

  // time limit in case the clock or a wait stops advancing cycles
  initial begin
    #1;
    #(period_ns * real'(cycle_limit + 4000));
    fail("watchdog: simulation time limit reached");
    finish_run();
  end

endmodule

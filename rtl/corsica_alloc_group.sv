module corsica_alloc_group
  import corsica_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          request,
  input  logic [GROUP_SIZE-1:0]         read_set,
  output logic                          available,

  output logic                          write_valid,
  output logic [MEMBER_BITS-1:0]        write_member,
  output logic [ADDRESS_BITS-1:0]       write_address,

  input  logic [LANES-1:0]              free_valid,
  input  logic [LANES*HANDLE_BITS-1:0]  free_handle,
  output logic [LANES-1:0]              bad_free,

  output logic [GROUP_COUNT_BITS-1:0]   free_count
);

  localparam logic [GROUP_SIZE-1:0] FINAL_MEMBER = GROUP_SIZE'(1) << (GROUP_SIZE - 1);

  logic [GROUP_SIZE-1:0] pointer_ready;
  logic [ADDRESS_BITS-1:0] head_pointer [GROUP_SIZE];
  logic [GROUP_SIZE-1:0] allocated_valid;
  logic [LANES-1:0] member_bad_free [GROUP_SIZE];
  logic [FREE_COUNT_BITS-1:0] member_free_count [GROUP_SIZE];
  logic [GROUP_SIZE-1:0] read_request;
  logic [GROUP_SIZE-1:0] read_grant;
  logic [QUEUE_SLOT_BITS-1:0] read_slot [GROUP_SIZE];
  logic [GROUP_SIZE-1:0] write_request;
  logic [GROUP_SIZE-1:0] write_grant;
  logic [QUEUE_SLOT_BITS-1:0] write_slot [GROUP_SIZE];
  free_word_t write_word [GROUP_SIZE];
  free_word_t read_data;

  // eligibility and rotation
  logic [GROUP_SIZE-1:0] eligible;
  logic [GROUP_SIZE-1:0] grant;
  logic [GROUP_SIZE-1:0] last_member;
  logic commit;

  assign eligible = pointer_ready & ~read_set;
  assign available = |eligible;
  assign commit = request && available;

  corsica_alloc_arbiter #(
    .WIDTH (GROUP_SIZE)
  ) u_lane_arbiter (
    .requests (eligible),
    .last     (last_member),
    .grant    (grant)
  );

  // pointer select
  logic [MEMBER_BITS-1:0] grant_member;
  logic [ADDRESS_BITS-1:0] grant_pointer;

  always_comb begin
    grant_member = '0;
    grant_pointer = '0;
    for (int member = 0; member < GROUP_SIZE; member++) begin
      grant_member = grant_member | ({MEMBER_BITS{grant[member]}} & MEMBER_BITS'(member));
      grant_pointer = grant_pointer | ({ADDRESS_BITS{grant[member]}} & head_pointer[member]);
    end
  end

  // write command
  logic command_clk;

  corsica_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (reset || commit),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit;
    end
  end

  always_ff @(posedge command_clk) begin
    if (reset) begin
      last_member <= FINAL_MEMBER;
    end else begin
      last_member <= grant;
    end
    write_member <= grant_member;
    write_address <= grant_pointer;
  end

  // sub-banks
  for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_member
    assign allocated_valid[member] = write_valid && write_member == MEMBER_BITS'(member);

    corsica_alloc_subbank #(
      .LANE   (LANE),
      .MEMBER (member)
    ) u_subbank (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .pointer_ready     (pointer_ready[member]),
      .head_pointer      (head_pointer[member]),
      .granted           (grant[member]),
      .request           (request),
      .allocated_valid   (allocated_valid[member]),
      .allocated_address (write_address),
      .free_valid        (free_valid),
      .free_handle       (free_handle),
      .bad_free          (member_bad_free[member]),
      .read_request      (read_request[member]),
      .read_grant        (read_grant[member]),
      .read_slot         (read_slot[member]),
      .read_data         (read_data),
      .write_request     (write_request[member]),
      .write_grant       (write_grant[member]),
      .write_slot        (write_slot[member]),
      .write_word        (write_word[member]),
      .free_count        (member_free_count[member])
    );
  end

  // free-list ports
  logic [GROUP_SIZE-1:0] read_last;
  logic [GROUP_SIZE-1:0] write_last;

  corsica_alloc_arbiter #(
    .WIDTH (GROUP_SIZE)
  ) u_read_arbiter (
    .requests (read_request),
    .last     (read_last),
    .grant    (read_grant)
  );

  corsica_alloc_arbiter #(
    .WIDTH (GROUP_SIZE)
  ) u_write_arbiter (
    .requests (write_request),
    .last     (write_last),
    .grant    (write_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_last <= FINAL_MEMBER;
      write_last <= FINAL_MEMBER;
    end else begin
      if (read_request != '0) begin
        read_last <= read_grant;
      end
      if (write_request != '0) begin
        write_last <= write_grant;
      end
    end
  end

  logic read_enable;
  logic write_enable;
  logic [MEMBER_BITS-1:0] read_member;
  logic [MEMBER_BITS-1:0] write_port_member;
  logic [QUEUE_SLOT_BITS-1:0] read_port_slot;
  logic [QUEUE_SLOT_BITS-1:0] write_port_slot;
  free_word_t write_data;

  always_comb begin
    read_member = '0;
    write_port_member = '0;
    read_port_slot = '0;
    write_port_slot = '0;
    write_data = '0;
    for (int member = 0; member < GROUP_SIZE; member++) begin
      read_member = read_member | ({MEMBER_BITS{read_grant[member]}} & MEMBER_BITS'(member));
      read_port_slot = read_port_slot | ({QUEUE_SLOT_BITS{read_grant[member]}} & read_slot[member]);
      write_port_member = write_port_member | ({MEMBER_BITS{write_grant[member]}} & MEMBER_BITS'(member));
      write_port_slot = write_port_slot | ({QUEUE_SLOT_BITS{write_grant[member]}} & write_slot[member]);
      write_data = write_data | ({(POINTERS_PER_WORD*ADDRESS_BITS){write_grant[member]}} & write_word[member]);
    end
  end

  assign read_enable = |read_request;
  assign write_enable = |write_request;

  corsica_free_list_ram u_free_list (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address ({write_port_member, write_port_slot}),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  ({read_member, read_port_slot}),
    .read_data     (read_data)
  );

  // bad frees and free count
  logic [GROUP_COUNT_BITS-1:0] free_count_sum;

  always_comb begin
    bad_free = '0;
    free_count_sum = '0;
    for (int member = 0; member < GROUP_SIZE; member++) begin
      bad_free = bad_free | member_bad_free[member];
      free_count_sum = free_count_sum + GROUP_COUNT_BITS'(member_free_count[member]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= GROUP_COUNT_BITS'(GROUP_SIZE * CELLS_PER_SUBBANK);
    end else begin
      free_count <= free_count_sum;
    end
  end

  // The checks hold from the first reset on, since a simulation may start
  // from random state. In scan shift every clock gate is open and the state
  // that they check has no meaning, so they are off while scan_en is high and
  // from then until the next reset. The flag drives nothing but the checks,
  // so synthesis drops it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_seen_q <= 1'b0;
    end else if (reset) begin
      reset_seen_q <= 1'b1;
    end
  end

  // invariants
  port_collision: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !(read_enable && write_enable && read_member == write_port_member && read_port_slot == write_port_slot));
  lane_grant: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) (grant & (grant - 1'b1)) == '0 && (grant == '0) == !available);

endmodule

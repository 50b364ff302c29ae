module corsica_egress_lane #(
  parameter int SUBBANKS = corsica_pkg::SUBBANKS,
  parameter bit FIRST_LANE = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     egress_valid,
  input  logic [11:0]              egress_handle,
  output logic                     egress_ready,

  output logic                     head_valid,
  output logic [3:0]               head_subbank,
  output logic [15:0]              head_select,
  input  logic                     win,

  output logic [3:0]               read_enable,
  output logic [1:0]               read_subbank,
  output logic [7:0]               read_address,
  output logic                     read_void,
  output logic                     free_valid,
  output logic [11:0]              free_handle,

  output logic                     read_event,
  output logic                     lost_event
);

  localparam int BANKS = corsica_pkg::BANKS;
  localparam int SUBBANK_COUNT = BANKS * SUBBANKS;

  // holding buffer
  logic        head_valid_q;
  logic [11:0] head_handle_q;
  logic        tail_valid_q;
  logic [11:0] tail_handle_q;
  logic        ready_q;

  logic        accept;
  logic        head_free;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic [11:0] head_source;
  logic [15:0] source_code;

  assign egress_ready = ready_q && reset_n;
  assign accept = egress_valid && egress_ready;
  assign head_free = !head_valid_q || win;
  assign head_valid_next = head_free ? (tail_valid_q || accept) : 1'b1;
  assign tail_valid_next = tail_valid_q ? !win : accept && head_valid_q && !win;
  assign head_source = tail_valid_q ? tail_handle_q : egress_handle;

  always_comb begin
    source_code = '0;
    for (int s = 0; s < SUBBANK_COUNT; s++) begin
      source_code[s] = head_source[11:8] == 4'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      ready_q <= !(head_valid_next && tail_valid_next);
    end
  end

  // The handle registers load in every cycle in which they are free, and
  // their valid flags tell whether they hold a handle. The late egress_valid
  // therefore reaches only the valid flags and the ready register.
  logic        head_clk;
  logic        tail_clk;
  logic [15:0] head_code_q;

  // The lowest lane wins whenever it holds a head, so its head is free in
  // every cycle and loads without a gate.
  if (FIRST_LANE) begin : gen_head_free
    assign head_clk = clk;
  end else begin : gen_head_gate
    corsica_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_free),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );
  end

  always_ff @(posedge head_clk) begin
    head_handle_q <= head_source;
    head_code_q <= source_code;
  end

  corsica_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (!tail_valid_q),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_handle_q <= egress_handle;
  end

  assign head_select = head_code_q & {16{head_valid_q}};
  assign head_valid = head_valid_q;
  assign head_subbank = head_handle_q[11:8];

  // read command and freed handle
  logic [BANKS-1:0] bank_select;
  logic [1:0]       bank_index;

  always_comb begin
    bank_select = '0;
    bank_index = '0;
    for (int s = 0; s < SUBBANK_COUNT; s++) begin
      if (head_handle_q[11:8] == 4'(s)) begin
        bank_select[s / SUBBANKS] = 1'b1;
        bank_index = 2'(s % SUBBANKS);
      end
    end
  end

  logic [BANKS-1:0] read_enable_q;
  logic             free_valid_q;
  logic [1:0]       read_subbank_q;
  logic [7:0]       read_address_q;
  logic [11:0]      free_handle_q;
  logic             command_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q <= '0;
      free_valid_q <= 1'b0;
    end else begin
      read_enable_q <= bank_select & {BANKS{win}};
      free_valid_q <= win;
    end
  end

  corsica_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (win),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    read_subbank_q <= bank_index;
    read_address_q <= head_handle_q[7:0];
    free_handle_q <= head_handle_q;
  end

  assign read_enable = read_enable_q;
  assign read_subbank = read_subbank_q;
  assign read_address = read_address_q;
  assign free_valid = free_valid_q;
  assign free_handle = free_handle_q;

  // A handle that names no sub-bank still returns a zero cell in R6. Only
  // three sub-banks per bank leave such handles.
  if (SUBBANK_COUNT < 16) begin : gen_void
    logic       head_void;
    logic [3:0] void_delay_q;

    assign head_void = {1'b0, head_handle_q[11:8]} >= 5'(SUBBANK_COUNT);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        void_delay_q <= '0;
      end else begin
        void_delay_q <= {void_delay_q[2:0], win && head_void};
      end
    end

    assign read_void = void_delay_q[3];
  end else begin : gen_no_void
    assign read_void = 1'b0;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_event <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      read_event <= win;
      lost_event <= head_valid_q && !win;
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
    end else if (!reset_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen_q && !scan_en) begin
      assert (!(accept && head_valid_q && tail_valid_q))
        else $error("egress handle accepted into a full buffer");
      assert (!(win && !head_valid_q))
        else $error("egress win without a head");
    end
  end

endmodule

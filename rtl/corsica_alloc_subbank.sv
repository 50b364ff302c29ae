module corsica_alloc_subbank
  import corsica_pkg::*;
#(
  parameter int LANE = 0,
  parameter int MEMBER = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  output logic                          pointer_ready,
  output logic [ADDRESS_BITS-1:0]       head_pointer,
  input  logic                          granted,
  input  logic                          request,

  input  logic                          allocated_valid,
  input  logic [ADDRESS_BITS-1:0]       allocated_address,

  input  logic [LANES-1:0]              free_valid,
  input  logic [LANES*HANDLE_BITS-1:0]  free_handle,
  output logic [LANES-1:0]              bad_free,

  output logic                          read_request,
  input  logic                          read_grant,
  output logic [QUEUE_SLOT_BITS-1:0]    read_slot,
  input  free_word_t                    read_data,

  output logic                          write_request,
  input  logic                          write_grant,
  output logic [QUEUE_SLOT_BITS-1:0]    write_slot,
  output free_word_t                    write_word,

  output logic [FREE_COUNT_BITS-1:0]    free_count
);

  localparam int SUBBANK = LANE + LANES * MEMBER;
  localparam int COLUMN_BITS = 5;
  localparam int ROW_BITS = 2 ** COLUMN_BITS;
  localparam int ROWS = CELLS_PER_SUBBANK / ROW_BITS;
  localparam int ROW_INDEX_BITS = ADDRESS_BITS - COLUMN_BITS;
  localparam int WORD_COUNT_BITS = POINTER_INDEX_BITS + 1;
  localparam int WORD_BITS = POINTERS_PER_WORD * ADDRESS_BITS;

  // free decode
  logic [LANES-1:0] free_match;
  logic [ADDRESS_BITS-1:0] free_address_next;

  always_comb begin
    free_address_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      free_match[lane] = free_valid[lane] && free_handle[lane*HANDLE_BITS+ADDRESS_BITS +: SUBBANK_BITS] == SUBBANK_BITS'(SUBBANK);
      free_address_next = free_address_next | ({ADDRESS_BITS{free_match[lane]}} & free_handle[lane*HANDLE_BITS +: ADDRESS_BITS]);
    end
  end

  // free register
  logic [LANES-1:0] free_lanes;
  logic [ADDRESS_BITS-1:0] free_address;
  logic free_address_clk;

  corsica_clock_gate u_free_address_gate (
    .clk       (clk),
    .enable    (|free_match),
    .scan_en   (scan_en),
    .gated_clk (free_address_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_lanes <= '0;
    end else begin
      free_lanes <= free_match;
    end
  end

  always_ff @(posedge free_address_clk) begin
    free_address <= free_address_next;
  end

  // bitmap lookup
  logic [CELLS_PER_SUBBANK-1:0] allocated_bits;
  logic free_pending;
  logic pointer_allocated;
  logic push;
  logic [ROW_BITS-1:0] free_column;
  logic [ROWS-1:0] free_row;
  logic [ROWS-1:0] row_hit;

  // one-hot selects map to a smaller tree than an indexed select
  always_comb begin
    for (int column = 0; column < ROW_BITS; column++) begin
      free_column[column] = free_address[COLUMN_BITS-1:0] == COLUMN_BITS'(column);
    end
    for (int row = 0; row < ROWS; row++) begin
      free_row[row] = free_address[ADDRESS_BITS-1 -: ROW_INDEX_BITS] == ROW_INDEX_BITS'(row);
      row_hit[row] = |(allocated_bits[row*ROW_BITS +: ROW_BITS] & free_column);
    end
  end

  assign pointer_allocated = |(row_hit & free_row);

  assign free_pending = |free_lanes;
  assign push = free_pending && pointer_allocated;
  assign bad_free = free_lanes & {LANES{!pointer_allocated}};

  // bitmap columns
  logic [ROW_BITS-1:0] set_column;
  logic [ROW_BITS-1:0] keep_column;

  always_comb begin
    for (int column = 0; column < ROW_BITS; column++) begin
      set_column[column] = allocated_address[COLUMN_BITS-1:0] == COLUMN_BITS'(column);
      keep_column[column] = !reset && !free_column[column];
    end
  end

  // bitmap rows
  // A free clears its bit whether or not it was set, so the clear does not wait
  // for the lookup. An allocation of the same pointer in the same cycle wins.
  // Reset clears every bit through the keep terms, which costs no gate per bit.
  for (genvar row = 0; row < ROWS; row++) begin : g_bitmap_row
    logic [ROW_BITS-1:0] row_bits;
    logic set_row;
    logic clear_row;
    logic keep_row;
    logic row_clk;

    assign set_row = !reset && allocated_valid && allocated_address[ADDRESS_BITS-1 -: ROW_INDEX_BITS] == ROW_INDEX_BITS'(row);
    assign clear_row = free_pending && free_row[row];
    assign keep_row = !reset && !clear_row;

    corsica_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (reset || set_row || clear_row),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    for (genvar column = 0; column < ROW_BITS; column++) begin : g_bit
      always_ff @(posedge row_clk) begin
        row_bits[column] <= (set_row && set_column[column]) || (row_bits[column] && keep_row) || (row_bits[column] && keep_column[column]);
      end
    end

    assign allocated_bits[row*ROW_BITS +: ROW_BITS] = row_bits;
  end

  // free count
  // The count takes an accepted free one cycle after the lookup, to keep the
  // 256:1 lookup out of the counter's carry path.
  logic [FREE_COUNT_BITS-1:0] free_count_q;
  logic free_accepted;
  logic free_count_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_accepted <= 1'b0;
    end else begin
      free_accepted <= push;
    end
  end

  corsica_clock_gate u_free_count_gate (
    .clk       (clk),
    .enable    (reset || (free_accepted != allocated_valid)),
    .scan_en   (scan_en),
    .gated_clk (free_count_clk)
  );

  always_ff @(posedge free_count_clk) begin
    if (reset) begin
      free_count_q <= FREE_COUNT_BITS'(CELLS_PER_SUBBANK);
    end else if (free_accepted) begin
      free_count_q <= free_count_q + 1'b1;
    end else begin
      free_count_q <= free_count_q - 1'b1;
    end
  end

  assign free_count = free_count_q;

  // fresh words
  logic [QUEUE_SLOT_BITS:0] fresh_words;
  logic fresh_left;
  logic fresh_fill;
  logic fresh_clk;
  free_word_t fresh_word;

  assign fresh_left = !fresh_words[QUEUE_SLOT_BITS];

  always_comb begin
    for (int index = 0; index < POINTERS_PER_WORD; index++) begin
      fresh_word[index] = {fresh_words[QUEUE_SLOT_BITS-1:0], POINTER_INDEX_BITS'(index)};
    end
  end

  corsica_clock_gate u_fresh_gate (
    .clk       (clk),
    .enable    (reset || fresh_fill),
    .scan_en   (scan_en),
    .gated_clk (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (reset) begin
      fresh_words <= '0;
    end else begin
      fresh_words <= fresh_words + 1'b1;
    end
  end

  // macro queue
  logic [QUEUE_SLOT_BITS-1:0] queue_read_slot;
  logic [QUEUE_SLOT_BITS-1:0] queue_write_slot;
  logic [QUEUE_SLOT_BITS:0] queue_words;
  logic queue_clk;
  logic landing;

  corsica_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (reset || read_grant || write_grant),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      queue_read_slot <= '0;
      queue_write_slot <= '0;
      queue_words <= '0;
    end else begin
      queue_read_slot <= queue_read_slot + QUEUE_SLOT_BITS'(read_grant);
      queue_write_slot <= queue_write_slot + QUEUE_SLOT_BITS'(write_grant);
      queue_words <= queue_words + (QUEUE_SLOT_BITS+1)'(write_grant) - (QUEUE_SLOT_BITS+1)'(read_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing <= 1'b0;
    end else begin
      landing <= read_grant;
    end
  end

  assign read_slot = queue_read_slot;
  assign write_slot = queue_write_slot;

  // prefetch state
  free_word_t slot_word [2];
  logic [POINTER_INDEX_BITS-1:0] slot_last [2];
  logic [1:0] slot_valid;
  logic [1:0] slot_filled;
  logic [1:0] slot_emptied;
  logic head_slot;
  logic [POINTER_INDEX_BITS-1:0] head_index;
  logic pointer_ready_q;
  logic [ADDRESS_BITS-1:0] head_pointer_q;

  // gather state
  free_word_t gather_word [2];
  logic [1:0][WORD_COUNT_BITS-1:0] gather_count;
  logic gather_head;
  logic [WORD_COUNT_BITS-1:0] gather_head_count;
  logic gather_head_full;

  assign gather_head_count = gather_count[gather_head];
  assign gather_head_full = gather_head_count[POINTER_INDEX_BITS];

  // word sources
  // Fresh words come first, then macro words. A gather word bypasses the macro
  // only while nothing is queued or landing, and a partial one only into an
  // empty prefetch buffer, so that a partial word is never behind another word.
  logic free_slot;
  logic two_free_slots;
  logic queue_idle;
  logic bypass;

  assign free_slot = !(&slot_valid);
  assign two_free_slots = !(|slot_valid);
  assign queue_idle = queue_words == '0 && !landing;

  assign fresh_fill = fresh_left && free_slot;
  assign read_request = !fresh_left && queue_words != '0 && (two_free_slots || (free_slot && !landing));
  assign bypass = !fresh_left && queue_idle && free_slot && gather_head_count != '0 && (gather_head_full || two_free_slots);
  assign write_request = gather_head_full && !bypass;
  assign write_word = ({WORD_BITS{!gather_head}} & gather_word[0]) | ({WORD_BITS{gather_head}} & gather_word[1]);

  // word arrival
  logic arrival;
  logic arrival_slot;
  free_word_t arrival_word;
  logic [POINTER_INDEX_BITS-1:0] arrival_last;

  assign arrival = fresh_fill || landing || bypass;
  assign arrival_slot = slot_valid[head_slot] ? !head_slot : head_slot;

  always_comb begin
    arrival_word = {WORD_BITS{fresh_fill}} & fresh_word;
    arrival_word = arrival_word | ({WORD_BITS{bypass && !gather_head}} & gather_word[0]);
    arrival_word = arrival_word | ({WORD_BITS{bypass && gather_head}} & gather_word[1]);
    arrival_word = arrival_word | ({WORD_BITS{landing}} & read_data);
    if (bypass) begin
      arrival_last = POINTER_INDEX_BITS'(gather_head_count - 1'b1);
    end else begin
      arrival_last = POINTER_INDEX_BITS'(POINTERS_PER_WORD - 1);
    end
  end

  // prefetch words
  for (genvar slot = 0; slot < 2; slot++) begin : g_prefetch_slot
    free_word_t word_q;
    logic [POINTER_INDEX_BITS-1:0] last_q;
    logic slot_clk;

    corsica_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (arrival && arrival_slot == 1'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= arrival_word;
      last_q <= arrival_last;
    end

    assign slot_word[slot] = word_q;
    assign slot_last[slot] = last_q;
  end

  // head candidates
  logic head_continues;
  logic [POINTER_INDEX_BITS-1:0] next_index;
  logic [ADDRESS_BITS-1:0] popped_pointer;
  logic [ADDRESS_BITS-1:0] slot_pointer [2];
  logic popped_ready;

  assign head_continues = head_index != slot_last[head_slot];
  assign next_index = head_index + 1'b1;
  assign popped_ready = head_continues || slot_valid[!head_slot] || arrival;

  for (genvar slot = 0; slot < 2; slot++) begin : g_popped
    logic [POINTERS_PER_WORD-1:0] select;

    always_comb begin
      for (int index = 0; index < POINTERS_PER_WORD; index++) begin
        select[index] = head_continues && head_slot == 1'(slot) && next_index == POINTER_INDEX_BITS'(index);
      end
      select[0] = select[0] || (!head_continues && head_slot != 1'(slot) && slot_valid[slot]);
      slot_pointer[slot] = '0;
      for (int index = 0; index < POINTERS_PER_WORD; index++) begin
        slot_pointer[slot] = slot_pointer[slot] | ({ADDRESS_BITS{select[index]}} & slot_word[slot][index]);
      end
    end
  end

  assign popped_pointer = ({ADDRESS_BITS{!head_continues && !slot_valid[!head_slot]}} & arrival_word[0]) | slot_pointer[0] | slot_pointer[1];

  // prefetch control
  // Every register that a pop changes sits behind the head clock gate, so the
  // late request drives only that gate's enable. The gate is also open while no
  // pointer is ready, since no pop can happen then. A slot is valid while its
  // fill and empty toggles differ, so arrivals need no pop term.
  logic [1:0] slot_retire;
  logic head_enable;
  logic head_clk;

  assign slot_valid = slot_filled ^ slot_emptied;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_retire[slot] = !head_continues && head_slot == 1'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_filled <= '0;
    end else if (arrival) begin
      slot_filled[arrival_slot] <= !slot_filled[arrival_slot];
    end
  end

  assign head_enable = reset || !pointer_ready_q || (request && granted);

  corsica_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      slot_emptied <= '0;
      head_slot <= 1'b0;
      head_index <= '0;
      pointer_ready_q <= 1'b0;
    end else if (pointer_ready_q) begin
      slot_emptied <= slot_emptied ^ slot_retire;
      if (head_continues) begin
        head_index <= next_index;
      end else begin
        head_slot <= !head_slot;
        head_index <= '0;
      end
      pointer_ready_q <= popped_ready;
    end else begin
      pointer_ready_q <= arrival;
    end
    head_pointer_q <= pointer_ready_q ? popped_pointer : arrival_word[0];
  end

  assign pointer_ready = pointer_ready_q;
  assign head_pointer = head_pointer_q;

  // gather target
  // A push into a word that leaves in the same cycle goes to the other word.
  logic gather_leaves;
  logic head_open;
  logic push_word;
  logic [POINTER_INDEX_BITS-1:0] push_index;

  assign gather_leaves = bypass || write_grant;
  assign head_open = !gather_head_full && !gather_leaves;
  assign push_word = head_open ? gather_head : !gather_head;
  assign push_index = POINTER_INDEX_BITS'(gather_count[push_word]);

  // gather words
  for (genvar word = 0; word < 2; word++) begin : g_gather_word
    for (genvar index = 0; index < POINTERS_PER_WORD; index++) begin : g_pointer
      logic [ADDRESS_BITS-1:0] pointer_q;
      logic pointer_clk;

      corsica_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (push && push_word == 1'(word) && push_index == POINTER_INDEX_BITS'(index)),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
      );

      always_ff @(posedge pointer_clk) begin
        pointer_q <= free_address;
      end

      assign gather_word[word][index] = pointer_q;
    end
  end

  // gather control
  always_ff @(posedge clk) begin
    if (reset) begin
      gather_head <= 1'b0;
      gather_count[0] <= '0;
      gather_count[1] <= '0;
    end else begin
      if (gather_leaves) begin
        gather_head <= !gather_head;
      end
      for (int word = 0; word < 2; word++) begin
        if (gather_leaves && gather_head == 1'(word)) begin
          gather_count[word] <= '0;
        end else if (push && push_word == 1'(word)) begin
          gather_count[word] <= gather_count[word] + 1'b1;
        end
      end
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
  one_free_per_subbank: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) (free_match & (free_match - 1'b1)) == '0);
  one_word_source: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !(fresh_fill && landing) && !(fresh_fill && bypass) && !(landing && bypass));
  prefetch_overflow: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !arrival || free_slot);
  prefetch_ready: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) pointer_ready_q == slot_valid[head_slot]);
  prefetch_order: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !slot_valid[!head_slot] || slot_valid[head_slot]);
  grant_when_ready: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !granted || pointer_ready_q);
  arrival_into_empty: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !arrival || !slot_valid[arrival_slot]);
  gather_overflow: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !push || gather_count[push_word] < WORD_COUNT_BITS'(POINTERS_PER_WORD));
  gather_order: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) gather_count[!gather_head] == '0 || gather_head_full);
  queue_overflow: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !write_grant || (write_request && queue_words < (QUEUE_SLOT_BITS+1)'(WORDS_PER_SUBBANK)));
  queue_underflow: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) !read_grant || (read_request && queue_words != '0));
  free_count_range: assert property (@(posedge clk) disable iff (reset || scan_en || !reset_seen_q) free_count_q <= FREE_COUNT_BITS'(CELLS_PER_SUBBANK));

endmodule

module corsica_ingress_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         loop_reset_n,
  input  logic         handle_reset_n,
  input  logic         scan_en,

  input  logic         ingress_valid,
  input  logic [255:0] ingress_data,
  output logic         ingress_ready,

  output logic         request,
  input  logic         available,
  output logic [255:0] write_data,

  input  logic         write_valid,
  input  logic [3:0]   write_subbank,
  input  logic [7:0]   write_address,
  output logic         handle_valid,
  output logic [11:0]  handle_id,

  output logic         accepted_event,
  output logic         waited_event
);

  localparam int SLOTS = 3;
  localparam int CELL_BITS = corsica_pkg::CELL_BITS;
  // The slot select drives the write data mux of all 256 bits. Each copy
  // of it selects one slice, so that no select net fans out to more than
  // 32 mux inputs (flat timing: a single select took 137 ps through a
  // chain of four buffers before the mux).
  localparam int SELECT_COPIES = 8;
  localparam int SLICE_BITS = CELL_BITS / SELECT_COPIES;

  // The ring holds the cells still waiting for a sub-bank and the one whose
  // data goes to the banks this cycle. Every accepted cell is written at the
  // slot after the waiting ones, so the late ingress_valid only enables a
  // clock gate. The granted cell is always the head.
  logic [1:0]       waiting_q;
  logic [SLOTS-1:0] head_slot_q;
  logic [SLOTS-1:0] write_slot_q;
  logic             ready_q;

  logic             accept;
  logic             waiting;
  logic             grant;
  logic [1:0]       waiting_next;

  // The request uses the lane's own copy of the core reset (loop_reset_n),
  // whose synchronizer can take a change of rst_n one edge before or after
  // the top's copy (reset_n). Leaving reset, ready_q rises one cycle after
  // reset_n, so no cell is accepted before both copies are released.
  assign ingress_ready = ready_q && reset_n;
  assign accept = ingress_valid && ready_q && loop_reset_n;
  assign waiting = (waiting_q != 2'd0) && loop_reset_n;
  assign request = waiting || accept;
  assign grant = request && available;

  always_comb begin
    waiting_next = waiting_q;
    if (accept && !grant) begin
      waiting_next = waiting_q + 2'd1;
    end
    if (grant && !accept) begin
      waiting_next = waiting_q - 2'd1;
    end
  end

  // ring control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_q <= 2'd0;
      head_slot_q <= 3'b001;
      write_slot_q <= 3'b001;
      ready_q <= 1'b0;
    end else begin
      waiting_q <= waiting_next;
      if (grant) begin
        head_slot_q <= {head_slot_q[SLOTS-2:0], head_slot_q[SLOTS-1]};
      end
      if (accept) begin
        write_slot_q <= {write_slot_q[SLOTS-2:0], write_slot_q[SLOTS-1]};
      end
      ready_q <= waiting_next != 2'd2;
    end
  end

  // deliberate copies of the slot select, one a slice of the write data
  logic [SLOTS-1:0] send_slot_q [SELECT_COPIES];

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : gen_select
    (* keep *) logic [SLOTS-1:0] select_q;

    always_ff @(posedge clk) begin
      select_q <= head_slot_q;
    end

    assign send_slot_q[c] = select_q;
  end

  // cell slots
  logic [CELL_BITS-1:0] slot_data_q [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    logic                 slot_clk;
    logic [CELL_BITS-1:0] data_q;

    corsica_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (accept && write_slot_q[k]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= ingress_data;
    end

    assign slot_data_q[k] = data_q;
  end

  // granted cell to the banks
  always_comb begin
    write_data = '0;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int k = 0; k < SLOTS; k++) begin
        write_data[c*SLICE_BITS +: SLICE_BITS] = write_data[c*SLICE_BITS +: SLICE_BITS]
          | (slot_data_q[k][c*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{send_slot_q[c][k]}});
      end
    end
  end

  // handle registers
  logic        handle_valid_q;
  logic [11:0] handle_id_q;
  logic        handle_load;
  logic        handle_clk;

  assign handle_load = write_valid && handle_reset_n;

  always_ff @(posedge clk) begin
    if (!handle_reset_n) begin
      handle_valid_q <= 1'b0;
    end else begin
      handle_valid_q <= write_valid;
    end
  end

  corsica_clock_gate u_handle_gate (
    .clk       (clk),
    .enable    (write_valid || handle_valid_q || !handle_reset_n),
    .scan_en   (scan_en),
    .gated_clk (handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    handle_id_q <= {write_subbank, write_address} & {12{handle_load}};
  end

  // The synchronized reset masks the port in its first cycle, before the
  // registers behind it have been cleared. The handle registers stand at the
  // west edge and take the lane's own copy of the reset.
  assign handle_valid = handle_valid_q && handle_reset_n;
  assign handle_id = handle_id_q & {12{handle_reset_n}};

  // counter events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_event <= 1'b0;
      waited_event <= 1'b0;
    end else begin
      accepted_event <= accept;
      waited_event <= accept && (waiting || !available);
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

  // ring occupancy
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen_q && !scan_en) begin
      assert (!(accept && waiting_q == 2'd2))
        else $error("ingress cell accepted with two waiting");
      assert (waiting_q != 2'd3)
        else $error("ingress ring overflow");
    end
  end

endmodule

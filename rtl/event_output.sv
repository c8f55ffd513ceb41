// ============================================================================
// event_output.sv : event queue, ECLK divider and two-beat event port
// ============================================================================
module event_output
  import labeler_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              test_mode,

  // ---- Reject events -----------------------------------------------------
  input  logic              event_load,
  input  logic              event_valid,
  input  logic [X_BITS-1:0] event_xmin,
  input  logic [X_BITS-1:0] event_xmax,

  // ---- East pads -----------------------------------------------------------
  output logic              eclk,
  output logic              estb,
  output logic [11:0]       ed,

  // ---- Counting pulse and status -------------------------------------------
  output logic              cnt_events_dropped,
  output logic              idle
);

  localparam int DEPTH        = 32;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS   = POINTER_BITS + 1;

  typedef enum logic [1:0] {
    BEAT_NONE,
    BEAT_FIRST,
    BEAT_SECOND
  } beat_t;

  logic                    divider;
  logic                    phase_edge;

  logic [2*X_BITS-1:0]     storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [FILL_BITS-1:0]    count;
  logic                    can_push;
  logic [FILL_BITS-1:0]    count_pushed;
  logic [FILL_BITS-1:0]    count_kept;
  logic [X_BITS-1:0]       head_xmin;
  logic [X_BITS-1:0]       head_xmax;

  beat_t                   beat;
  logic [X_BITS-1:0]       held_xmax;
  logic                    open_edge;
  logic                    start_stored;
  logic                    bypass_ready;

  // Next state of the registers behind event_valid, formed for either value
  // of it, and the one that event_valid selects.
  localparam int LATE_BITS = POINTER_BITS + FILL_BITS + 1 + 2 + 1 + 12;
  typedef struct packed {
    logic [POINTER_BITS-1:0] write_pointer;
    logic [FILL_BITS-1:0]    count;
    logic                    lost;
    beat_t                   beat;
    logic                    estb;
    logic [11:0]             ed;
  } late_state_t;

  late_state_t             if_event;
  late_state_t             if_none;
  late_state_t             next;

  // ==========================================================================
  // ECLK divider
  // ==========================================================================

  // ECLK runs whenever the CLK domain is out of RSTN reset, so the divider
  // and the pad registers take port_rst_n and not the datapath reset.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n)
      divider <= 1'b0;
    else
      divider <= !divider;
  end

  event_output_clock_buffer u_eclk_buffer (
    .clk_in  (divider),
    .clk_out (eclk)
  );

  // ED and ESTB change only at the CLK edge where ECLK falls.
  assign phase_edge = divider;

  // ==========================================================================
  // Event queue
  // ==========================================================================

  // An event goes straight to the pad registers when it arrives at an ECLK
  // falling edge with the queue empty and no first beat pending. Otherwise it
  // is queued and leaves at a later falling edge. event_valid settles late in
  // the cycle, so the slot at the write pointer is written for every record
  // that event_load marks, and only the pointers and the pad registers wait
  // for event_valid. A full queue keeps its slots, because the free slot and
  // the oldest entry are then the same.
  assign {head_xmin, head_xmax} = storage[read_pointer];
  assign open_edge    = phase_edge && beat != BEAT_FIRST;
  assign start_stored = open_edge && count != '0;
  assign bypass_ready = open_edge && count == '0;

  // Every register that event_valid reaches takes its next state from
  // event_output_select, a multiplexer kept as a unit of its own through
  // synthesis, so that the late reject decision passes one multiplexer on
  // its way in. Both inputs are formed from early signals only. Left to
  // itself, synthesis had folded event_valid into the start decision and
  // the enables, eight gates ahead of held_xmax (top-30: -0.747 ns).
  assign can_push     = !bypass_ready && count != FILL_BITS'(DEPTH);
  assign count_pushed = count + FILL_BITS'(can_push) - FILL_BITS'(start_stored);
  assign count_kept   = count - FILL_BITS'(start_stored);

  // Each slot has its own clock gate in place of an enable multiplexer on
  // every bit.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                slot_clk;
    logic [2*X_BITS-1:0] slot_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_load && count != FILL_BITS'(DEPTH)
                    && write_pointer == POINTER_BITS'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= {event_xmin, event_xmax};
    end

    assign storage[slot] = slot_data;
  end

  // ==========================================================================
  // Beat sequence and pad values
  // ==========================================================================

  always_comb begin
    if_none.write_pointer = write_pointer;
    if_none.count         = count_kept;
    if_none.lost          = 1'b0;
    if_none.beat          = beat;
    if_none.estb          = estb;
    if_none.ed            = ed;
    if (phase_edge) begin
      if (beat == BEAT_FIRST) begin
        if_none.beat = BEAT_SECOND;
        if_none.estb = 1'b1;
        if_none.ed   = {1'b0, held_xmax};
      end else if (start_stored) begin
        if_none.beat = BEAT_FIRST;
        if_none.estb = 1'b1;
        if_none.ed   = {1'b1, head_xmin};
      end else begin
        if_none.beat = BEAT_NONE;
        if_none.estb = 1'b0;
        if_none.ed   = '0;
      end
    end

    // An event arriving when it may start at once goes straight to the pad
    // registers, otherwise into the queue, or is lost if the queue is full.
    if_event               = if_none;
    if_event.write_pointer = write_pointer + POINTER_BITS'(can_push);
    if_event.count         = count_pushed;
    if_event.lost          = !bypass_ready && count == FILL_BITS'(DEPTH);
    if (bypass_ready) begin
      if_event.beat = BEAT_FIRST;
      if_event.estb = 1'b1;
      if_event.ed   = {1'b1, event_xmin};
    end
  end

  event_output_select #(
    .WIDTH (LATE_BITS)
  ) u_select (
    .select   (event_valid),
    .when_set (if_event),
    .when_clr (if_none),
    .out      (next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer       <= '0;
      write_pointer      <= '0;
      count              <= '0;
      cnt_events_dropped <= 1'b0;
      beat               <= BEAT_NONE;
    end else begin
      if (start_stored)
        read_pointer <= read_pointer + POINTER_BITS'(1);
      write_pointer      <= next.write_pointer;
      count              <= next.count;
      cnt_events_dropped <= next.lost;
      beat               <= next.beat;
    end
  end

  // The second beat's x_max is read only in BEAT_FIRST, and every move into
  // BEAT_FIRST loads it. It is therefore loaded at every edge where a start
  // may happen, whether or not one does, and needs no event_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_xmax <= '0;
    else if (open_edge)
      held_xmax <= start_stored ? head_xmax : event_xmax;
  end

  // ==========================================================================
  // Pad registers
  // ==========================================================================

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      estb <= 1'b0;
      ed   <= '0;
    end else begin
      estb <= next.estb;
      ed   <= next.ed;
    end
  end

  assign idle = count == '0 && beat == BEAT_NONE && !estb;

endmodule

// ============================================================================
// event_output_select : the late multiplexer ahead of the event registers
// ============================================================================
// Kept as its own unit through synthesis (flow/ccl_chip/synth_keep.tcl), so
// that select reaches every output through one multiplexer.
module event_output_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clr,
  output logic [WIDTH-1:0] out
);

  assign out = select ? when_set : when_clr;

endmodule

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
  logic                    start_stored;
  logic                    start_bypass;
  logic                    push;
  logic                    lost;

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
  assign start_stored = phase_edge && beat != BEAT_FIRST && count != '0;
  assign start_bypass = phase_edge && beat != BEAT_FIRST && count == '0 && event_valid;
  assign push         = event_valid && !start_bypass && count != FILL_BITS'(DEPTH);
  assign lost         = event_valid && !start_bypass && count == FILL_BITS'(DEPTH);

  // The count is formed both ways ahead of event_valid, which then selects
  // one, so the late reject decision meets no adder on its way in.
  assign can_push     = !(phase_edge && beat != BEAT_FIRST && count == '0) && count != FILL_BITS'(DEPTH);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer       <= '0;
      write_pointer      <= '0;
      count              <= '0;
      cnt_events_dropped <= 1'b0;
    end else begin
      if (start_stored)
        read_pointer <= read_pointer + POINTER_BITS'(1);
      if (push)
        write_pointer <= write_pointer + POINTER_BITS'(1);
      count              <= event_valid ? count_pushed : count_kept;
      cnt_events_dropped <= lost;
    end
  end

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat      <= BEAT_NONE;
      held_xmax <= '0;
    end else if (phase_edge) begin
      if (beat == BEAT_FIRST) begin
        beat <= BEAT_SECOND;
      end else if (start_stored) begin
        beat      <= BEAT_FIRST;
        held_xmax <= head_xmax;
      end else if (start_bypass) begin
        beat      <= BEAT_FIRST;
        held_xmax <= event_xmax;
      end else begin
        beat <= BEAT_NONE;
      end
    end
  end

  // ==========================================================================
  // Pad registers
  // ==========================================================================

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      estb <= 1'b0;
      ed   <= '0;
    end else if (phase_edge) begin
      if (beat == BEAT_FIRST) begin
        estb <= 1'b1;
        ed   <= {1'b0, held_xmax};
      end else if (start_stored) begin
        estb <= 1'b1;
        ed   <= {1'b1, head_xmin};
      end else if (start_bypass) begin
        estb <= 1'b1;
        ed   <= {1'b1, event_xmin};
      end else begin
        estb <= 1'b0;
        ed   <= '0;
      end
    end
  end

  assign idle = count == '0 && beat == BEAT_NONE && !estb;

endmodule

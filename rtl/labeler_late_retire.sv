// ============================================================================
// labeler_late_retire.sv : previous-line retires carried beside the next line
// ============================================================================
module labeler_late_retire
  import labeler_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---- Line control --------------------------------------------------------------
  input  logic                  line_start,
  input  logic                  take_over,
  input  logic [8:0]            retire_limit,
  input  logic [8:0]            retire_limit_next,
  input  logic [9:0]            previous_base,

  // ---- Run buffer port A ---------------------------------------------------------
  output logic                  read_request,
  output logic [8:0]            read_addr,
  input  logic                  read_grant,
  input  logic [31:0]           read_data,

  // ---- Operations towards the core -------------------------------------------------
  output logic                  push_request,
  output logic                  push_final,
  output logic [LABEL_BITS-1:0] push_label,
  output logic [X_BITS-1:0]     push_end,
  output logic                  push_early,
  input  logic                  push_grant,

  // ---- State -----------------------------------------------------------------------
  output logic                  active,
  output logic                  early,
  output logic [9:0]            read_seq,
  output logic                  idle
);

  // ==========================================================================
  // Work
  // ==========================================================================
  // The unit retires the runs of one line in index order, from next_index up
  // to a limit. On the previous line the limit is the count of runs that the
  // matcher has finished with, and on the line two back, after a line start,
  // it is that line's run count. Entries of the line two back are retired
  // first, then its final progress step goes down, and the unit goes on with
  // the previous line from index 0, since every run the matcher passed while
  // the unit was active was left to it.
  localparam int SLOTS = 2;

  logic [8:0]        next_index;
  logic [8:0]        end_index;
  logic [8:0]        limit;
  logic              final_pending;
  logic              access_q;
  logic              capture_q;
  logic [1:0]        held;
  logic [1:0]        in_flight;
  run_entry_t        slots [SLOTS];
  run_entry_t        incoming;
  logic              store;
  logic              pop;
  logic              reads_done;
  logic              drained;

  assign limit        = early ? end_index : retire_limit;
  assign in_flight    = 2'(access_q) + 2'(capture_q);
  assign read_request = active && next_index != limit && 2'(held) + in_flight < 2'(SLOTS);
  assign read_addr    = read_seq[8:0];
  assign reads_done   = next_index == limit && in_flight == 2'd0;
  assign drained      = reads_done && held == 2'd0;

  // ---- Captured entries ----
  // Only labeled runs are kept, because an unlabeled run has no region to
  // retire.
  assign incoming = read_data;
  assign store    = capture_q && incoming.labeled;
  assign pop      = push_grant && !push_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slots[i] <= '0;
      end
    end else begin
      held <= held + 2'(store) - 2'(pop);
      if (pop) begin
        slots[0] <= slots[1];
      end
      if (store) begin
        slots[1'(held - 2'(pop))] <= incoming;
      end
    end
  end

  // ---- Hand-over ----
  assign push_request = active && (held != 2'd0 || (early && final_pending && drained));
  assign push_final   = held == 2'd0;
  assign push_label   = slots[0].label;
  assign push_end     = slots[0].run_end;
  assign push_early   = early;

  // ---- Position ----
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      early         <= 1'b0;
      final_pending <= 1'b0;
      next_index    <= '0;
      end_index     <= '0;
      read_seq      <= '0;
      access_q      <= 1'b0;
      capture_q     <= 1'b0;
    end else begin
      access_q  <= read_grant;
      capture_q <= access_q;

      if (read_grant) begin
        next_index <= next_index + 1'b1;
        read_seq   <= read_seq + 1'b1;
      end

      if (line_start && active) begin
        early         <= 1'b1;
        final_pending <= 1'b1;
        end_index     <= retire_limit;
      end else if (early && push_grant && push_final) begin
        early         <= 1'b0;
        final_pending <= 1'b0;
        next_index    <= '0;
        read_seq      <= previous_base;
      end else if (take_over && !active) begin
        active     <= 1'b1;
        next_index <= retire_limit;
        read_seq   <= previous_base + 10'(retire_limit);
      end else if (active && !early && drained && next_index == retire_limit_next && !line_start) begin
        active <= 1'b0;
      end
    end
  end

  assign idle = !active && in_flight == 2'd0;

endmodule

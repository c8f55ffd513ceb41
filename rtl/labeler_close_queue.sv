// ============================================================================
// labeler_close_queue.sv : ordered closes and progress toward the top
// ============================================================================
module labeler_close_queue
  import labeler_pkg::*;
#(
  parameter int DEPTH      = 4,
  parameter bit LATE_STEP  = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // ---- Closes and progress from the modify stage -------------------------------------
  input  logic                   push,
  input  logic [LABEL_BITS-1:0]  push_label,
  input  logic [LINE_BITS-1:0]   push_line,
  input  logic [X_BITS-1:0]      push_x,
  input  logic [AREA_BITS-1:0]   push_area,
  input  logic [SUM_BITS-1:0]    push_sum,
  input  logic [PEAK_BITS-1:0]   push_peak,
  input  logic [LABEL_BITS-1:0]  push_parent,
  input  logic                   progress,
  input  logic [PROG_X_BITS-1:0] progress_x,
  output logic [$clog2(DEPTH):0] used,

  // ---- Closes ----------------------------------------------------------------------
  output logic                   close_valid,
  input  logic                   close_ready,
  output logic [LABEL_BITS-1:0]  close_label,
  output logic [LINE_BITS-1:0]   close_line,
  output logic [X_BITS-1:0]      close_x,
  output logic [AREA_BITS-1:0]   close_area,
  output logic [SUM_BITS-1:0]    close_sum,
  output logic [PEAK_BITS-1:0]   close_peak,
  output logic [LABEL_BITS-1:0]  close_parent,

  // ---- Progress --------------------------------------------------------------------
  output logic [LINE_BITS-1:0]   prog_line,
  output logic [PROG_X_BITS-1:0] prog_x,

  output logic                   empty
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int ENTRY_BITS = LABEL_BITS + LINE_BITS + X_BITS + AREA_BITS + SUM_BITS + PEAK_BITS + LABEL_BITS;

  logic [ENTRY_BITS-1:0]  entries [DEPTH];
  logic [PTR_BITS-1:0]    read_ptr;
  logic [PTR_BITS-1:0]    write_ptr;
  logic                   pop;
  logic                   direct;
  logic                   enqueue;
  logic                   output_free;
  logic [ENTRY_BITS-1:0]  incoming;
  logic                   accepted;
  logic [PTR_BITS+1:0]    ahead;
  logic                   first_valid;
  logic [PTR_BITS+1:0]    first_wait;
  logic [LINE_BITS-1:0]   first_line;
  logic [PROG_X_BITS-1:0] first_x;
  logic                   second_valid;
  logic [PTR_BITS+1:0]    second_wait;
  logic [LINE_BITS-1:0]   second_line;
  logic [PROG_X_BITS-1:0] second_x;
  logic [PTR_BITS+1:0]    first_left;
  logic [PTR_BITS+1:0]    second_left;

  // ---- Queue -----------------------------------------------------------------------
  // A close that finds the queue empty goes straight to the output register.
  assign accepted    = close_valid && close_ready;
  assign output_free = !close_valid || close_ready;
  assign pop         = used != 0 && output_free;
  assign direct      = push && used == 0 && output_free;
  assign enqueue     = push && !direct;
  assign incoming    = {push_label, push_line, push_x, push_area, push_sum, push_peak, push_parent};
  assign empty    = used == 0 && !close_valid && !first_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      used      <= '0;
    end else begin
      if (enqueue) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      used <= used + (PTR_BITS+1)'(enqueue) - (PTR_BITS+1)'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && write_ptr == PTR_BITS'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= incoming;
      end
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid  <= 1'b0;
      close_label  <= '0;
      close_line   <= '0;
      close_x      <= '0;
      close_area   <= '0;
      close_sum    <= '0;
      close_peak   <= '0;
      close_parent <= '0;
    end else begin
      if (output_free) begin
        close_valid <= pop || direct;
      end
      if (pop) begin
        {close_label, close_line, close_x, close_area, close_sum, close_peak, close_parent} <= entries[read_ptr];
      end else if (direct) begin
        {close_label, close_line, close_x, close_area, close_sum, close_peak, close_parent} <= incoming;
      end
    end
  end

  // ---- Progress ----------------------------------------------------------------------
  // A progress step waits for every close queued ahead of it to be accepted.
  // Two steps are kept: a newer one replaces the second while the first waits,
  // so prog_ keeps moving under a steady stream of closes.
  assign ahead       = (PTR_BITS+2)'(used) + (PTR_BITS+2)'(close_valid) + (PTR_BITS+2)'(push);
  assign first_left  = first_wait - (PTR_BITS+2)'(accepted && first_wait != 0);
  assign second_left = second_wait - (PTR_BITS+2)'(accepted && second_wait != 0);

  // The first step is done when its count is spent, or spends its last close
  // now. With LATE_STEP it is done only once its count is spent, a cycle
  // later, so that close_ready, which arrives late at the object
  // partition's port, does not select the step registers. The object
  // level's prog_ gates no EVAL, so the cycle costs no close latency.
  logic first_done;

  if (LATE_STEP) begin : g_late_step
    assign first_done = first_valid && first_wait == 0;
  end else begin : g_early_step
    assign first_done = first_valid && (first_wait == 0
                                        || (first_wait == (PTR_BITS+2)'(1) && close_valid && close_ready));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      first_wait   <= '0;
      first_line   <= '0;
      first_x      <= '0;
      second_valid <= 1'b0;
      second_wait  <= '0;
      second_line  <= '0;
      second_x     <= '0;
      prog_line    <= '1;
      prog_x       <= PROG_X_BITS'(LINE_PIXELS);
    end else begin
      first_wait  <= first_left;
      second_wait <= second_left;
      if (first_done) begin
        prog_line    <= first_line;
        prog_x       <= first_x;
        first_valid  <= second_valid || progress;
        first_wait   <= second_valid ? second_left : ahead - (PTR_BITS+2)'(accepted);
        first_line   <= second_valid ? second_line : push_line;
        first_x      <= second_valid ? second_x : progress_x;
        second_valid <= second_valid && progress;
        second_wait  <= ahead - (PTR_BITS+2)'(accepted);
        second_line  <= push_line;
        second_x     <= progress_x;
      end else if (progress && !first_valid) begin
        first_valid <= 1'b1;
        first_wait  <= ahead - (PTR_BITS+2)'(accepted);
        first_line  <= push_line;
        first_x     <= progress_x;
      end else if (progress) begin
        second_valid <= 1'b1;
        second_wait  <= ahead - (PTR_BITS+2)'(accepted);
        second_line  <= push_line;
        second_x     <= progress_x;
      end
    end
  end

endmodule

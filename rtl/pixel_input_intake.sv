// ============================================================================
// pixel_input_intake.sv : CLK-side line intake from the pixel FIFO
// ============================================================================
module pixel_input_intake
  import labeler_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              count_rst_n,

  // ---- Pixel FIFO read side ------------------------------------------------
  input  logic [9:0]        fifo_data,
  input  logic              fifo_empty,
  input  logic              fifo_running,
  input  logic              fifo_draining,
  input  logic              fifo_lost,

  // ---- Intake stop for BIST ------------------------------------------------
  input  logic              intake_stop,
  output logic              intake_stopped,
  output logic              idle,

  // ---- Pixels to the run coder ---------------------------------------------
  output logic              pixel_valid,
  output logic              pixel_first,
  output logic              pixel_last,
  output logic [X_BITS-1:0] pixel_x,
  output logic [7:0]        pixel_value,
  output logic              line_cut,

  // ---- Counting pulses -----------------------------------------------------
  output logic              cnt_lines,
  output logic              cnt_lines_cut,
  output logic              cnt_pixels_dropped,
  output logic              cnt_queue_full,
  output logic              cnt_bist_lines_lost
);

  localparam logic [1:0] TAG_FIRST   = 2'd1;
  localparam logic [1:0] TAG_LAST    = 2'd2;
  localparam logic [1:0] TAG_CONTROL = 2'd3;

  localparam int PENDING_BITS = 12;

  logic [1:0]              tag;
  logic                    pop;
  logic                    is_pixel;
  logic                    is_control;
  logic                    is_first;
  logic                    drain_pop;
  logic                    drain_pixel;
  logic                    drain_control;
  logic                    any_control;
  logic                    reset_pixel;
  logic                    in_line;
  logic                    accept_first;
  logic                    deliver;
  logic                    discard;
  logic                    end_full;
  logic                    end_cut;
  logic [X_BITS-1:0]       x_next;

  logic [5:0]              drops_reported;
  logic [PENDING_BITS:0]   drop_sum;
  logic [PENDING_BITS-1:0] drop_total;
  logic [PENDING_BITS-1:0] drop_pending;

  // ==========================================================================
  // FIFO word decode
  // ==========================================================================

  assign tag        = fifo_data[9:8];
  assign pop        = fifo_running && !fifo_empty;
  assign is_pixel   = pop && tag != TAG_CONTROL;
  assign is_control = pop && tag == TAG_CONTROL;
  assign is_first   = is_pixel && tag == TAG_FIRST;

  assign drain_pop     = fifo_draining && !fifo_empty;
  assign drain_pixel   = drain_pop && tag != TAG_CONTROL;
  assign drain_control = drain_pop && tag == TAG_CONTROL;
  assign any_control   = is_control || drain_control;

  // ==========================================================================
  // Line tracking
  // ==========================================================================

  // A first pixel inside a running line cannot follow from the capture side;
  // should it appear, the running line is cut and the new one skipped.
  assign accept_first = is_first && !in_line && !intake_stop;
  assign deliver      = accept_first || (is_pixel && in_line && !is_first);
  assign discard      = is_pixel && !deliver;
  assign end_full     = deliver && tag == TAG_LAST;
  assign end_cut      = in_line && ((is_control && fifo_data[7]) || fifo_lost || is_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      x_next  <= '0;
    end else begin
      if (accept_first)
        in_line <= 1'b1;
      else if (end_full || end_cut)
        in_line <= 1'b0;
      if (accept_first)
        x_next <= X_BITS'(1);
      else if (deliver)
        x_next <= x_next + X_BITS'(1);
    end
  end

  assign pixel_valid = deliver;
  assign pixel_first = accept_first;
  assign pixel_last  = end_full;
  assign pixel_x     = accept_first ? '0 : x_next;
  assign pixel_value = fifo_data[7:0];
  assign line_cut    = end_cut;

  // ==========================================================================
  // Drop count
  // ==========================================================================

  // Words read out of a session that a datapath reset has ended are dropped
  // here, with the drop counts that their control words carry. The count
  // has the FIFO session's reset, so a datapath reset does not lose it. A
  // first pixel read in the first cycle of a datapath reset goes to units in
  // reset and is counted a cycle later (reset_pixel).
  assign drops_reported = any_control ? fifo_data[5:0] : '0;
  assign drop_sum       = {1'b0, drop_pending} + (PENDING_BITS + 1)'(drops_reported)
                          + (PENDING_BITS + 1)'(discard || drain_pixel)
                          + (PENDING_BITS + 1)'(reset_pixel);
  assign drop_total     = drop_sum[PENDING_BITS] ? '1 : drop_sum[PENDING_BITS-1:0];

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      drop_pending       <= '0;
      cnt_pixels_dropped <= 1'b0;
      reset_pixel        <= 1'b0;
    end else begin
      cnt_pixels_dropped <= drop_total != '0;
      drop_pending       <= drop_total - PENDING_BITS'(drop_total != '0);
      reset_pixel        <= accept_first && !rst_n;
    end
  end

  // ==========================================================================
  // Counting pulses and status
  // ==========================================================================

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      cnt_lines           <= 1'b0;
      cnt_lines_cut       <= 1'b0;
      cnt_queue_full      <= 1'b0;
      cnt_bist_lines_lost <= 1'b0;
    end else begin
      cnt_lines           <= end_full || end_cut;
      cnt_lines_cut       <= end_cut;
      cnt_queue_full      <= any_control && fifo_data[6];
      cnt_bist_lines_lost <= is_first && !in_line && intake_stop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      intake_stopped <= 1'b0;
    else
      intake_stopped <= intake_stop && !in_line;
  end

  assign idle = !in_line;

endmodule

// ============================================================================
// pixel_input_capture.sv : PCLK-side line capture into the pixel FIFO
// ============================================================================
module pixel_input_capture (
  input  logic       clk,
  input  logic       rst_n,

  // ---- Camera pads ---------------------------------------------------------
  input  logic       lval,
  input  logic [7:0] data,

  // ---- Pixel FIFO write side -----------------------------------------------
  input  logic       fifo_open,
  input  logic       fifo_full,
  output logic       fifo_write,
  output logic [9:0] fifo_data
);

  localparam logic [1:0] TAG_PIXEL   = 2'd0;
  localparam logic [1:0] TAG_FIRST   = 2'd1;
  localparam logic [1:0] TAG_LAST    = 2'd2;
  localparam logic [1:0] TAG_CONTROL = 2'd3;

  localparam int X_COUNT_BITS = 12;
  localparam int DROP_BITS    = 12;
  localparam int REPORT_BITS  = 6;
  localparam int REPORT_MAX   = (1 << REPORT_BITS) - 1;

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_TAKE,
    LINE_SKIP
  } line_state_t;

  logic                    lval_pad;
  logic [7:0]              data_pad;
  logic                    lval_last;
  logic                    rise;
  logic                    fall;

  line_state_t             line_state;
  logic [X_COUNT_BITS-1:0] x_count;
  logic                    taking;
  logic                    in_range;
  logic                    pixel_write;
  logic                    overflow;
  logic                    pixel_drop;
  logic [1:0]              pixel_tag;

  logic                    cut_pending;
  logic                    overflow_pending;
  logic [DROP_BITS-1:0]    drop_pending;
  logic                    cut_now;
  logic                    overflow_now;
  logic [DROP_BITS:0]      drop_sum;
  logic [DROP_BITS-1:0]    drop_total;
  logic [REPORT_BITS-1:0]  drop_report;
  logic                    control_write;

  // ==========================================================================
  // Pad registers
  // ==========================================================================

  // LVAL resets high so that a line already running when the domain leaves
  // reset is not taken for a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lval_pad  <= 1'b1;
      data_pad  <= '0;
      lval_last <= 1'b1;
    end else begin
      lval_pad  <= lval;
      data_pad  <= data;
      lval_last <= lval_pad;
    end
  end

  assign rise = lval_pad && !lval_last;
  assign fall = !lval_pad && lval_last;

  // ==========================================================================
  // Line state and x count
  // ==========================================================================

  assign taking      = lval_pad && fifo_open && (rise || line_state == LINE_TAKE);
  assign in_range    = rise || !x_count[X_COUNT_BITS-1];
  assign pixel_write = taking && in_range && !fifo_full;
  assign overflow    = taking && in_range && fifo_full;
  assign pixel_drop  = lval_pad && !pixel_write && (rise || line_state != LINE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state <= LINE_IDLE;
    end else if (fall) begin
      line_state <= LINE_IDLE;
    end else if (rise && pixel_write) begin
      line_state <= LINE_TAKE;
    end else if (rise) begin
      line_state <= LINE_SKIP;
    end else if (line_state == LINE_TAKE && lval_pad && (!fifo_open || overflow)) begin
      line_state <= LINE_SKIP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_count <= '0;
    end else if (rise) begin
      x_count <= X_COUNT_BITS'(pixel_write);
    end else if (pixel_write) begin
      x_count <= x_count + X_COUNT_BITS'(1);
    end
  end

  always_comb begin
    if (rise)
      pixel_tag = TAG_FIRST;
    else if (x_count == X_COUNT_BITS'(2047))
      pixel_tag = TAG_LAST;
    else
      pixel_tag = TAG_PIXEL;
  end

  // ==========================================================================
  // Cut, overflow and drop reports
  // ==========================================================================

  // Dropped pixels are summed here and sent as counts of up to 63 in control
  // words, because one pulse per pixel could not cross to CLK at the pixel
  // rate. The sum also covers pixels that arrive while the FIFO is closed.
  assign cut_now      = cut_pending || overflow
                        || (fall && line_state == LINE_TAKE && !x_count[X_COUNT_BITS-1]);
  assign overflow_now = overflow_pending || overflow;
  assign drop_sum     = {1'b0, drop_pending} + (DROP_BITS + 1)'(pixel_drop);
  assign drop_total   = drop_sum[DROP_BITS] ? '1 : drop_sum[DROP_BITS-1:0];
  assign drop_report  = (drop_total > DROP_BITS'(REPORT_MAX)) ? REPORT_BITS'(REPORT_MAX)
                                                             : drop_total[REPORT_BITS-1:0];

  assign control_write = fifo_open && !fifo_full && !pixel_write
                         && (cut_now || drop_total != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_pending      <= 1'b0;
      overflow_pending <= 1'b0;
      drop_pending     <= '0;
    end else if (control_write) begin
      cut_pending      <= 1'b0;
      overflow_pending <= 1'b0;
      drop_pending     <= drop_total - DROP_BITS'(drop_report);
    end else begin
      cut_pending      <= cut_now && fifo_open;
      overflow_pending <= overflow_now && fifo_open;
      drop_pending     <= drop_total;
    end
  end

  // ==========================================================================
  // FIFO word
  // ==========================================================================

  assign fifo_write = pixel_write || control_write;
  assign fifo_data  = pixel_write ? {pixel_tag, data_pad}
                                  : {TAG_CONTROL, cut_now, overflow_now, drop_report};

endmodule

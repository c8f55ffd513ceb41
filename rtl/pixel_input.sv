// ============================================================================
// pixel_input.sv : camera capture, pixel FIFO and line intake
// ============================================================================
module pixel_input
  import labeler_pkg::*;
(
  // ---- Camera domain (PCLK) ------------------------------------------------
  input  logic              pclk,
  input  logic              pclk_rst_n,
  input  logic              lval,
  input  logic [7:0]        data,

  // ---- Core domain (CLK) ---------------------------------------------------
  input  logic              clk,
  input  logic              rst_n,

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

  logic       session_rst_n;
  logic       fifo_open;
  logic       fifo_full;
  logic       fifo_write;
  logic [9:0] fifo_write_data;
  logic [9:0] fifo_read_data;
  logic       fifo_empty;
  logic       fifo_running;
  logic       fifo_draining;
  logic       fifo_lost;

  // The FIFO session and the drop count are reset only while both domains
  // are, because either side alone must still close and count the session
  // that the other holds. RSTN asserts both.
  assign session_rst_n = rst_n | pclk_rst_n;

  pixel_input_capture u_capture (
    .clk        (pclk),
    .rst_n      (pclk_rst_n),
    .lval       (lval),
    .data       (data),
    .fifo_open  (fifo_open),
    .fifo_full  (fifo_full),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_write_data)
  );

  pixel_fifo #(.WIDTH(10)) u_fifo (
    .write_clk     (pclk),
    .write_rst_n   (pclk_rst_n),
    .write_enable  (fifo_write),
    .write_data    (fifo_write_data),
    .write_full    (fifo_full),
    .write_open    (fifo_open),
    .read_clk      (clk),
    .read_rst_n    (session_rst_n),
    .read_stop     (!rst_n),
    .read_enable   (1'b1),
    .read_data     (fifo_read_data),
    .read_empty    (fifo_empty),
    .read_running  (fifo_running),
    .read_draining (fifo_draining),
    .read_lost     (fifo_lost)
  );

  pixel_input_intake u_intake (
    .clk                 (clk),
    .rst_n               (rst_n),
    .count_rst_n         (session_rst_n),
    .fifo_data           (fifo_read_data),
    .fifo_empty          (fifo_empty),
    .fifo_running        (fifo_running),
    .fifo_draining       (fifo_draining),
    .fifo_lost           (fifo_lost),
    .intake_stop         (intake_stop),
    .intake_stopped      (intake_stopped),
    .idle                (idle),
    .pixel_valid         (pixel_valid),
    .pixel_first         (pixel_first),
    .pixel_last          (pixel_last),
    .pixel_x             (pixel_x),
    .pixel_value         (pixel_value),
    .line_cut            (line_cut),
    .cnt_lines           (cnt_lines),
    .cnt_lines_cut       (cnt_lines_cut),
    .cnt_pixels_dropped  (cnt_pixels_dropped),
    .cnt_queue_full      (cnt_queue_full),
    .cnt_bist_lines_lost (cnt_bist_lines_lost)
  );

endmodule

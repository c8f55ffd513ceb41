// ============================================================================
// defect_labeler.sv : labeler partition of the defect and severe levels
// ============================================================================
module defect_labeler
  import labeler_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // ---- Run stream ----------------------------------------------------------
  input  logic                   run_valid,
  output logic                   run_ready,
  input  logic [1:0]             run_type,
  input  logic [X_BITS-1:0]      run_start,
  input  logic [X_BITS-1:0]      run_end,
  input  logic [RUN_SUM_BITS-1:0] run_sum,
  input  logic [PEAK_BITS-1:0]   run_peak,
  input  logic [LABEL_BITS-1:0]  run_parent,

  // ---- Closes --------------------------------------------------------------
  output logic                   close_valid,
  input  logic                   close_ready,
  output logic [LINE_BITS-1:0]   close_line,
  output logic [X_BITS-1:0]      close_x,
  output logic [LABEL_BITS-1:0]  close_parent,
  output logic [AREA_BITS-1:0]   close_area,
  output logic [SUM_BITS-1:0]    close_sum,
  output logic [PEAK_BITS-1:0]   close_peak,

  // ---- Progress ------------------------------------------------------------
  output logic [LINE_BITS-1:0]   prog_line,
  output logic [PROG_X_BITS-1:0] prog_x,

  // ---- Status --------------------------------------------------------------
  output logic                   stat_run_dropped,
  output logic                   stat_label_exhausted,
  output logic                   stat_saturated,
  output logic                   stat_idle,

  // ---- Memory BIST ---------------------------------------------------------
  input  logic                   bist_en,
  input  logic [1:0]             bist_op,
  input  logic                   bist_port,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  input  logic [3:0]             bist_inject,
  output logic [3:0]             bist_fail
);
endmodule

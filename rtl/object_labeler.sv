// ============================================================================
// object_labeler.sv : labeler partition of the object level
// ============================================================================
module object_labeler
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

  // ---- Object closes -------------------------------------------------------
  output logic                   close_valid,
  input  logic                   close_ready,
  output logic [LABEL_BITS-1:0]  close_label,
  output logic [LINE_BITS-1:0]   close_line,
  output logic [X_BITS-1:0]      close_x,

  // ---- Progress ------------------------------------------------------------
  output logic [LINE_BITS-1:0]   prog_line,
  output logic [PROG_X_BITS-1:0] prog_x,

  // ---- Folds, evaluations and line releases, in order ---------------------
  input  logic                   fold_valid,
  output logic                   fold_ready,
  input  logic [1:0]             fold_op,
  input  logic [LABEL_BITS-1:0]  fold_index,
  input  logic [LINE_BITS-1:0]   fold_line,
  input  logic [AREA_BITS-1:0]   fold_area,
  input  logic [PEAK_BITS-1:0]   fold_peak,

  // ---- Evaluated records ---------------------------------------------------
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [LINE_BITS-1:0]   rec_line,
  output logic [X_BITS-1:0]      rec_x,
  output logic [AREA_BITS-1:0]   rec_area,
  output logic [X_BITS-1:0]      rec_xmin,
  output logic [X_BITS-1:0]      rec_xmax,
  output logic [CHILD_AREA_BITS-1:0] rec_defect_area,
  output logic [CHILD_AREA_BITS-1:0] rec_severe_area,
  output logic [COUNT_BITS-1:0]  rec_count,
  output logic [PEAK_BITS-1:0]   rec_peak,

  // ---- Status --------------------------------------------------------------
  output logic                   stat_run_dropped,
  output logic                   stat_label_exhausted,
  output logic                   stat_saturated,
  output logic                   stat_child_dropped,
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

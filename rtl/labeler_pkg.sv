// ============================================================================
// labeler_pkg.sv : constants shared by the labeler partitions and the top
// ============================================================================
package labeler_pkg;

  // ---- Line geometry ------------------------------------------------------
  localparam int LINE_PIXELS  = 2048;
  localparam int X_BITS       = 11;
  localparam int LINE_BITS    = 8;    // line tag, compared modulo 256
  localparam int PROG_X_BITS  = 12;   // progress x, 2048 means the whole line
  localparam int LABEL_BITS   = 8;
  localparam int LABELS       = 256;
  localparam int RUNS_PER_LINE = 256;

  // ---- Record field widths -------------------------------------------------
  localparam int AREA_BITS    = 16;
  localparam int CHILD_AREA_BITS = 16;
  localparam int COUNT_BITS   = 4;
  localparam int PEAK_BITS    = 8;
  localparam int RUN_SUM_BITS = 19;
  localparam int SUM_BITS     = 22;

  // ---- Labeler stream item types (run_type) -----------------------------
  localparam logic [1:0] ITEM_RUN        = 2'd0;
  localparam logic [1:0] ITEM_MARK       = 2'd1;
  localparam logic [1:0] ITEM_LINE_START = 2'd2;
  localparam logic [1:0] ITEM_LINE_END   = 2'd3;

  // ---- Tree requests into the object labeler (tree_op) -------------------
  localparam logic [1:0] TREE_FOLD_DEFECT = 2'd0;
  localparam logic [1:0] TREE_FOLD_SEVERE = 2'd1;
  localparam logic [1:0] TREE_EVAL        = 2'd2;
  localparam logic [1:0] TREE_LINE_DONE   = 2'd3;

  // ---- BIST broadcast operations (bist_op) -------------------------------
  localparam logic [1:0] BIST_IDLE  = 2'd0;
  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ  = 2'd2;

endpackage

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

  // ---- Node record, 96 bits over three 256x32 tables (word w = bits 32w+31:32w)
  localparam int RECORD_BITS  = 96;
  localparam int EXTRA_BITS   = 45;
  localparam int ALIAS_LSB    = 87;   // alias of an absorbed node, over extra[44:37]
  localparam int LINK_BITS    = 9;    // end mark and next label of a given-up or free node
  localparam int LINK_LSB     = 78;   // link, over extra[36:28]
  localparam int SEEN_HIGH    = 50;   // high bit of the line last seen, over extra[0]

  typedef struct packed {
    logic                  root;
    logic [EXTRA_BITS-1:0] extra;
    logic                  seen;
    logic [X_BITS-1:0]     reach;
    logic [X_BITS-1:0]     x_max;
    logic [X_BITS-1:0]     x_min;
    logic [AREA_BITS-1:0]  area;
  } node_record_t;

  // ---- Run buffer entry, 32 bits at {line parity, run index} --------------
  typedef struct packed {
    logic                  spare;
    logic                  labeled;
    logic [LABEL_BITS-1:0] label;
    logic [X_BITS-1:0]     run_end;
    logic [X_BITS-1:0]     run_start;
  } run_entry_t;

  // ---- Node pipeline operations ------------------------------------------
  localparam logic [2:0] OP_NULL        = 3'd0;
  localparam logic [2:0] OP_RETIRE      = 3'd1;
  localparam logic [2:0] OP_RUN         = 3'd2;
  localparam logic [2:0] OP_FOLD_DEFECT = 3'd3;
  localparam logic [2:0] OP_FOLD_SEVERE = 3'd4;
  localparam logic [2:0] OP_EVAL        = 3'd5;

endpackage

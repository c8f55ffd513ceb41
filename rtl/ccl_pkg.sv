// ============================================================================
// ccl_pkg.sv : register map, rule and counter constants of the top
// ============================================================================
package ccl_pkg;

  import labeler_pkg::*;

  // ---- Rule evaluator sizing ---------------------------------------------
  localparam int RULE_COUNT   = 4;

  // ---- Rule kinds -----------------------------------------------------------
  localparam logic [1:0] RULE_DEFECT_RATIO = 2'd0;
  localparam logic [1:0] RULE_SEVERE_RATIO = 2'd1;
  localparam logic [1:0] RULE_COUNT_ABOVE  = 2'd2;
  localparam logic [1:0] RULE_PEAK_ABOVE   = 2'd3;

  // ---- SPI register map ----------------------------------------------------
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS    = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE    = 7'h04;
  localparam logic [6:0] REG_BIST_FAIL     = 7'h05;
  localparam logic [6:0] REG_BIST_INJECT   = 7'h06;
  localparam logic [6:0] REG_THRESH_OBJECT = 7'h08;
  localparam logic [6:0] REG_THRESH_DEFECT = 7'h09;
  localparam logic [6:0] REG_THRESH_SEVERE = 7'h0A;
  localparam logic [6:0] REG_REJECT_MASK   = 7'h0B;
  localparam logic [6:0] REG_RULE_BASE     = 7'h10;
  localparam logic [6:0] REG_COUNTER_BASE  = 7'h20;

  localparam logic [15:0] CHIP_ID = 16'hCC10;

  // ---- Counters, offset from REG_COUNTER_BASE ------------------------------
  localparam int CNT_LINES            = 0;
  localparam int CNT_OBJECTS          = 1;
  localparam int CNT_REJECTS          = 2;
  localparam int CNT_EVENTS_DROPPED   = 3;
  localparam int CNT_RUNS_DROPPED     = 4;
  localparam int CNT_LABELS_EXHAUSTED = 5;
  localparam int CNT_QUEUE_FULL       = 6;
  localparam int CNT_SATURATED        = 7;
  localparam int CNT_PIXELS_DROPPED   = 8;
  localparam int CNT_LINES_CUT        = 9;
  localparam int CNT_CHILDREN_DROPPED = 10;
  localparam int CNT_BIST_LINES_LOST  = 11;
  localparam int CNT_BIST_OBJECTS_LOST = 12;
  localparam int COUNTERS             = 13;

  // ---- IRQ sources (bit positions of IRQ_STATUS) --------------------------
  localparam int IRQ_EVENT_DROPPED   = 0;
  localparam int IRQ_RUN_DROPPED     = 1;
  localparam int IRQ_LABEL_EXHAUSTED = 2;
  localparam int IRQ_QUEUE_FULL      = 3;
  localparam int IRQ_SATURATED       = 4;
  localparam int IRQ_LINE_CUT        = 5;
  localparam int IRQ_CHILD_DROPPED   = 6;
  localparam int IRQ_BIST_DONE       = 7;
  localparam int IRQ_BIST_REFUSED    = 8;
  localparam int IRQ_SOURCES         = 9;

  // ---- BIST ------------------------------------------------------------------
  localparam int MACROS             = 12;
  localparam int BIST_DRAIN_TIMEOUT = 8192;

  // ==========================================================================
  // Control units: SPI frame, resets, BIST sequence
  // ==========================================================================

  // ---- SPI frame -------------------------------------------------------------
  localparam int         SPI_FRAME_BITS        = 32;
  localparam int         SPI_COMMAND_BITS      = 8;
  localparam int         SPI_DATA_START        = 16;
  localparam logic [7:0] SPI_STATUS            = 8'h00;

  // ---- Counters --------------------------------------------------------------
  localparam int         COUNTER_BITS          = 16;
  localparam int         COUNTER_ADD_BITS      = 3;

  // ---- Datapath reset and BIST sequence --------------------------------------
  localparam int         SOFT_RESET_CYCLES     = 16;
  localparam int         BIST_PARTITIONS       = 3;
  localparam int         BIST_PARTITION_MACROS = 4;
  localparam int         BIST_ADDRESSES        = 512;
  localparam int         BIST_IDLE_CONFIRM     = 16;
  localparam int         BIST_SETTLE_CYCLES    = 8;

endpackage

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
  // ==========================================================================
  // Declarations
  // ==========================================================================
  localparam int FOLD_DEPTH = 2;
  localparam int READY_DEPTH = 4;
  localparam int REC_DEPTH  = 2;

  // ---- Core --------------------------------------------------------------------
  logic                       tree_valid;
  logic                       tree_ready;
  logic [2:0]                 tree_op;
  logic [LABEL_BITS-1:0]      tree_label;
  logic                       line_done;
  logic                       finished_any;
  logic [LINE_BITS-1:0]       finished_line;
  logic                       eval_valid;
  logic [LINE_BITS-1:0]       eval_line;
  logic [X_BITS-1:0]          eval_x;
  logic [AREA_BITS-1:0]       eval_area;
  logic [X_BITS-1:0]          eval_xmin;
  logic [X_BITS-1:0]          eval_xmax;
  logic [CHILD_AREA_BITS-1:0] eval_defect_area;
  logic [CHILD_AREA_BITS-1:0] eval_severe_area;
  logic [COUNT_BITS-1:0]      eval_count;
  logic [PEAK_BITS-1:0]       eval_peak;
  logic                       side_request;
  logic [8:0]                 side_addr;
  logic [31:0]                side_data;
  logic [SUM_BITS-1:0]        unused_sum;
  logic [PEAK_BITS-1:0]       unused_peak;
  logic [LABEL_BITS-1:0]      unused_parent;
  logic [AREA_BITS-1:0]       unused_area;

  // ---- Memories ------------------------------------------------------------------
  logic                       node_read_enable;
  logic [LABEL_BITS-1:0]      node_read_addr;
  logic [RECORD_BITS-1:0]     node_read_data;
  logic [2:0]                 node_write_enable;
  logic [LABEL_BITS-1:0]      node_write_addr;
  logic [RECORD_BITS-1:0]     node_write_data;
  logic [RECORD_BITS-1:0]     node_write_mask;
  logic                       buffer_read_enable;
  logic [8:0]                 buffer_read_addr;
  logic [31:0]                buffer_read_data;
  logic                       buffer_write_enable;
  logic [8:0]                 buffer_write_addr;
  logic [31:0]                buffer_write_data;

  // ---- Fold queue and translation -------------------------------------------------
  typedef struct packed {
    logic [1:0]            op;
    logic [LABEL_BITS-1:0] index;
    logic [LINE_BITS-1:0]  line;
    logic [AREA_BITS-1:0]  area;
    logic [PEAK_BITS-1:0]  peak;
  } fold_t;

  typedef struct packed {
    logic [1:0]            op;
    logic                  labeled;
    logic [LABEL_BITS-1:0] label;
    logic [LINE_BITS-1:0]  line;
    logic [AREA_BITS-1:0]  area;
    logic [PEAK_BITS-1:0]  peak;
  } tree_item_t;

  fold_t                      folds [FOLD_DEPTH];
  logic                       fold_read_ptr;
  logic                       fold_write_ptr;
  logic [1:0]                 fold_count;
  logic [1:0]                 fold_count_next;
  logic                       fold_push;
  logic                       fold_pop;
  fold_t                      fold_head;
  logic                       fold_head_valid;
  logic                       fold_is_child;
  logic                       line_finished;
  logic                       access_valid;
  fold_t                      access_item;
  logic                       capture_valid;
  fold_t                      capture_item;
  tree_item_t                 translated;
  tree_item_t                 ready_items [READY_DEPTH];
  logic [1:0]                 ready_read_ptr;
  logic [1:0]                 ready_write_ptr;
  logic [2:0]                 ready_count;
  tree_item_t                 ready_head;
  logic                       ready_valid;
  logic                       ready_pop;
  logic [2:0]                 in_translation;
  logic                       eval_credit;
  logic [1:0]                 evals_out;
  logic                       eval_sent;
  logic                       child_dropped;

  // ---- Record queue ----------------------------------------------------------------
  typedef struct packed {
    logic [LINE_BITS-1:0]       line;
    logic [X_BITS-1:0]          x;
    logic [AREA_BITS-1:0]       area;
    logic [X_BITS-1:0]          xmin;
    logic [X_BITS-1:0]          xmax;
    logic [CHILD_AREA_BITS-1:0] defect_area;
    logic [CHILD_AREA_BITS-1:0] severe_area;
    logic [COUNT_BITS-1:0]      count;
    logic [PEAK_BITS-1:0]       peak;
  } record_t;

  record_t                    records [REC_DEPTH];
  logic                       rec_read_ptr;
  logic                       rec_write_ptr;
  logic [1:0]                 rec_used;
  logic                       rec_pop;
  record_t                    rec_head;

  logic                       core_idle;

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Labeler core
  // ==========================================================================
  labeler_core #(.OBJECT_LEVEL(1'b1)) u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_type             (run_type),
    .run_start            (run_start),
    .run_end              (run_end),
    .run_sum              ('0),
    .run_peak             ('0),
    .run_parent           ('0),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_label          (close_label),
    .close_line           (close_line),
    .close_x              (close_x),
    .close_area           (unused_area),
    .close_sum            (unused_sum),
    .close_peak           (unused_peak),
    .close_parent         (unused_parent),
    .prog_line            (prog_line),
    .prog_x               (prog_x),
    .tree_valid           (tree_valid),
    .tree_ready           (tree_ready),
    .tree_op              (tree_op),
    .tree_label           (tree_label),
    .tree_line            (ready_head.line),
    .tree_area            (ready_head.area),
    .tree_peak            (ready_head.peak),
    .line_done            (line_done),
    .line_done_line       (ready_head.line),
    .finished_any         (finished_any),
    .finished_line        (finished_line),
    .eval_valid           (eval_valid),
    .eval_line            (eval_line),
    .eval_x               (eval_x),
    .eval_area            (eval_area),
    .eval_xmin            (eval_xmin),
    .eval_xmax            (eval_xmax),
    .eval_defect_area     (eval_defect_area),
    .eval_severe_area     (eval_severe_area),
    .eval_count           (eval_count),
    .eval_peak            (eval_peak),
    .side_request         (side_request),
    .side_addr            (side_addr),
    .side_data            (side_data),
    .node_read_enable     (node_read_enable),
    .node_read_addr       (node_read_addr),
    .node_read_data       (node_read_data),
    .node_write_enable    (node_write_enable),
    .node_write_addr      (node_write_addr),
    .node_write_data      (node_write_data),
    .node_write_mask      (node_write_mask),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_addr     (buffer_read_addr),
    .buffer_read_data     (buffer_read_data),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_addr    (buffer_write_addr),
    .buffer_write_data    (buffer_write_data),
    .stat_run_dropped     (stat_run_dropped),
    .stat_label_exhausted (stat_label_exhausted),
    .stat_saturated       (stat_saturated),
    .idle                 (core_idle)
  );

  // ==========================================================================
  // Fold queue and index translation
  // ==========================================================================
  assign fold_push       = fold_valid && fold_ready;
  assign fold_head       = folds[fold_read_ptr];
  assign fold_head_valid = fold_count != 2'd0;
  assign fold_count_next = fold_count + 2'(fold_push) - 2'(fold_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_read_ptr  <= '0;
      fold_write_ptr <= '0;
      fold_count     <= '0;
      fold_ready     <= 1'b0;
    end else begin
      if (fold_push) begin
        fold_write_ptr <= !fold_write_ptr;
      end
      if (fold_pop) begin
        fold_read_ptr <= !fold_read_ptr;
      end
      fold_count <= fold_count_next;
      fold_ready <= fold_count_next < 2'(FOLD_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FOLD_DEPTH; i++) begin
        folds[i] <= '0;
      end
    end else if (fold_push) begin
      folds[fold_write_ptr] <= {fold_op, fold_index, fold_line, fold_area, fold_peak};
    end
  end

  // ---- Run-buffer read of the parent entry ----
  // A fold names its parent by object run index, so it waits until that line
  // has been written to the run buffer and then reads the entry there. Every
  // item passes the two read stages, so the channel order is kept.
  assign fold_is_child  = fold_head.op == TREE_FOLD_DEFECT || fold_head.op == TREE_FOLD_SEVERE;
  assign line_finished  = finished_any && LINE_BITS'(finished_line - fold_head.line) < LINE_BITS'(128);
  assign in_translation = 3'(access_valid) + 3'(capture_valid) + ready_count;
  assign fold_pop       = fold_head_valid
                       && (!fold_is_child || line_finished)
                       && in_translation < 3'(READY_DEPTH);
  assign side_request   = fold_pop && fold_is_child;
  assign side_addr      = {fold_head.line[0], fold_head.index};

  always_comb begin
    translated         = '0;
    translated.op      = capture_item.op;
    translated.labeled = side_data[30];
    translated.label   = capture_item.op == TREE_EVAL ? capture_item.index : side_data[29:22];
    translated.line    = capture_item.line;
    translated.area    = capture_item.area;
    translated.peak    = capture_item.peak;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_item   <= '0;
      capture_valid <= 1'b0;
      capture_item  <= '0;
    end else begin
      access_valid  <= fold_pop;
      access_item   <= fold_head;
      capture_valid <= access_valid;
      capture_item  <= access_item;
    end
  end

  // ---- Translated items ----
  assign ready_head  = ready_items[ready_read_ptr];
  assign ready_valid = ready_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_read_ptr  <= '0;
      ready_write_ptr <= '0;
      ready_count     <= '0;
      for (int i = 0; i < READY_DEPTH; i++) begin
        ready_items[i] <= '0;
      end
    end else begin
      if (capture_valid) begin
        ready_items[ready_write_ptr] <= translated;
        ready_write_ptr              <= ready_write_ptr + 1'b1;
      end
      if (ready_pop) begin
        ready_read_ptr <= ready_read_ptr + 1'b1;
      end
      ready_count <= ready_count + 3'(capture_valid) - 3'(ready_pop);
    end
  end

  // ---- Hand-over to the core ----
  assign eval_credit = 3'(rec_used) + 3'(evals_out) < 3'(REC_DEPTH);

  always_comb begin
    tree_valid = 1'b0;
    tree_op    = OP_EVAL;
    tree_label = ready_head.label;
    if (ready_valid) begin
      unique case (ready_head.op)
        TREE_FOLD_DEFECT: begin
          tree_valid = ready_head.labeled;
          tree_op    = OP_FOLD_DEFECT;
        end
        TREE_FOLD_SEVERE: begin
          tree_valid = ready_head.labeled;
          tree_op    = OP_FOLD_SEVERE;
        end
        TREE_EVAL: begin
          tree_valid = eval_credit;
          tree_op    = OP_EVAL;
        end
        default: begin
          tree_valid = 1'b0;
        end
      endcase
    end
  end

  assign eval_sent     = tree_valid && tree_ready && tree_op == OP_EVAL;
  assign line_done     = ready_valid && ready_head.op == TREE_LINE_DONE;
  assign child_dropped = ready_valid && !ready_head.labeled
                      && (ready_head.op == TREE_FOLD_DEFECT || ready_head.op == TREE_FOLD_SEVERE);
  assign ready_pop     = line_done || child_dropped || (tree_valid && tree_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evals_out          <= '0;
      stat_child_dropped <= 1'b0;
    end else begin
      stat_child_dropped <= child_dropped;
      evals_out          <= evals_out + 2'(eval_sent) - 2'(eval_valid);
    end
  end

  // ==========================================================================
  // Evaluated records
  // ==========================================================================
  assign rec_head = records[rec_read_ptr];
  assign rec_pop  = rec_used != 2'd0 && (!rec_valid || rec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_read_ptr  <= 1'b0;
      rec_write_ptr <= 1'b0;
      rec_used      <= '0;
      for (int i = 0; i < REC_DEPTH; i++) begin
        records[i] <= '0;
      end
    end else begin
      if (eval_valid) begin
        records[rec_write_ptr] <= {eval_line, eval_x, eval_area, eval_xmin, eval_xmax,
                                   eval_defect_area, eval_severe_area, eval_count, eval_peak};
        rec_write_ptr <= !rec_write_ptr;
      end
      if (rec_pop) begin
        rec_read_ptr <= !rec_read_ptr;
      end
      rec_used <= rec_used + 2'(eval_valid) - 2'(rec_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid       <= 1'b0;
      rec_line        <= '0;
      rec_x           <= '0;
      rec_area        <= '0;
      rec_xmin        <= '0;
      rec_xmax        <= '0;
      rec_defect_area <= '0;
      rec_severe_area <= '0;
      rec_count       <= '0;
      rec_peak        <= '0;
    end else begin
      if (!rec_valid || rec_ready) begin
        rec_valid <= rec_pop;
      end
      if (rec_pop) begin
        {rec_line, rec_x, rec_area, rec_xmin, rec_xmax, rec_defect_area, rec_severe_area,
         rec_count, rec_peak} <= rec_head;
      end
    end
  end

  // ==========================================================================
  // Macros and BIST collars
  // ==========================================================================
  labeler_memories u_memories (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .node_read_enable    (node_read_enable),
    .node_read_addr      (node_read_addr),
    .node_read_data      (node_read_data),
    .node_write_enable   (node_write_enable),
    .node_write_addr     (node_write_addr),
    .node_write_data     (node_write_data),
    .node_write_mask     (node_write_mask),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_addr    (buffer_read_addr),
    .buffer_read_data    (buffer_read_data),
    .buffer_write_enable (buffer_write_enable),
    .buffer_write_addr   (buffer_write_addr),
    .buffer_write_data   (buffer_write_data),
    .bist_en             (bist_en),
    .bist_op             (bist_op),
    .bist_port           (bist_port),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_clear          (bist_clear),
    .bist_inject         (bist_inject),
    .bist_fail           (bist_fail)
  );

  // ==========================================================================
  // Idle
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= core_idle
                && fold_count == 2'd0
                && in_translation == 3'd0
                && evals_out == 2'd0
                && rec_used == 2'd0
                && !rec_valid;
    end
  end

endmodule

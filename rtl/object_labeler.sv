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
  output logic [LABEL_BITS:0]    stat_open_objects,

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
  localparam int TREE_DEPTH = 4;
  localparam int REC_DEPTH  = 2;

  // ---- Core --------------------------------------------------------------------
  logic                       tree_valid;
  logic                       tree_ready;
  logic [2:0]                 tree_op;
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
  logic                       side_grant;
  logic [31:0]                side_data;
  logic [LINE_BITS-1:0]       side_line;
  logic [2:0][8:0]            side_bases;
  logic [1:0]                 ask_back;
  logic [8:0]                 ask_base;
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
  logic [31:0]                buffer_write_mask;

  // ---- Tree channel ----------------------------------------------------------------
  // fold_index is replaced by the translated label, and ready marks an item
  // that the core may take.
  typedef struct packed {
    logic [1:0]            op;
    logic                  ready;
    logic                  asked;
    logic                  labeled;
    logic [LABEL_BITS-1:0] label;
    logic [LINE_BITS-1:0]  line;
    logic [AREA_BITS-1:0]  area;
    logic [PEAK_BITS-1:0]  peak;
  } tree_item_t;

  tree_item_t                 items [TREE_DEPTH];
  logic [1:0]                 head_ptr;
  logic [1:0]                 tail_ptr;
  logic [2:0]                 item_count;
  logic                       item_push;
  logic                       item_pop;
  tree_item_t                 head;
  logic                       head_valid;
  logic                       head_ready;
  logic                       head_labeled;
  logic [LABEL_BITS-1:0]      head_label;
  tree_item_t                 second;
  tree_item_t                 third;
  logic                       second_valid;
  logic                       third_valid;
  logic                       head_fold;
  logic                       second_fold;
  logic                       pair;
  logic                       carry_one;
  logic                       carry_two;
  logic                       pair_hold;
  tree_item_t                 carried_defect;
  tree_item_t                 carried_severe;
  logic [1:0]                 pop_count;
  logic [LINE_BITS-1:0]       tree_line;
  logic [AREA_BITS-1:0]       tree_area;
  logic [PEAK_BITS-1:0]       tree_peak;
  logic                       tree_carry_defect;
  logic                       tree_carry_severe;
  logic [AREA_BITS-1:0]       tree_severe_area;
  logic [TREE_DEPTH-1:0]      waiting;
  logic [TREE_DEPTH-1:0]      shared;
  logic [TREE_DEPTH-1:0]      line_finished_at;
  logic                       ask_found;
  logic [1:0]                 ask_slot;
  tree_item_t                 ask_item;
  logic                       line_finished;
  logic                       access_valid;
  logic [1:0]                 access_slot;
  logic                       capture_valid;
  logic                       cache_valid;
  logic [LINE_BITS-1:0]       cache_line;
  logic [LABEL_BITS-1:0]      cache_index;
  logic                       cache_labeled;
  logic [LABEL_BITS-1:0]      cache_label;
  logic                       push_fold;
  logic                       push_cached;
  logic [1:0]                 capture_slot;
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
  record_t                    record_in;
  logic [1:0]                 rec_used;
  logic                       rec_pop;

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
    .tree_label           (head_label),
    .tree_line            (tree_line),
    .tree_area            (tree_area),
    .tree_peak            (tree_peak),
    .tree_carry_defect    (tree_carry_defect),
    .tree_carry_severe    (tree_carry_severe),
    .tree_severe_area     (tree_severe_area),
    .line_done            (line_done),
    .line_done_line       (head.line),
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
    .side_grant           (side_grant),
    .side_data            (side_data),
    .side_line            (side_line),
    .side_bases           (side_bases),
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
    .buffer_write_mask    (buffer_write_mask),
    .stat_run_dropped     (stat_run_dropped),
    .stat_label_exhausted (stat_label_exhausted),
    .stat_saturated       (stat_saturated),
    .stat_open            (stat_open_objects),
    .idle                 (core_idle)
  );

  // ==========================================================================
  // Tree channel: queue, index translation and hand-over
  // ==========================================================================
  // Items keep the channel's order. An EVAL or LINE_DONE is ready when it
  // arrives, so with nothing ahead of it an EVAL reaches the core in the next
  // cycle. A FOLD names its parent by object run index, so it waits until the
  // object labeler has finished that line, then reads the run-buffer entry
  // there, and is ready two cycles later.
  assign item_push  = fold_valid && fold_ready;

  // A FOLD that names the parent run of the last translation read takes
  // that translation as it arrives.
  assign push_fold   = fold_op == TREE_FOLD_DEFECT || fold_op == TREE_FOLD_SEVERE;
  assign push_cached = push_fold && cache_valid && fold_line == cache_line && fold_index == cache_index;
  assign head       = items[head_ptr];
  assign head_valid = item_count != 3'd0;

  // A FOLD that names the same parent run as the translation arriving, as
  // the defect and severe closes of one spot do, takes that translation and
  // needs no read of its own.
  always_comb begin
    for (int i = 0; i < TREE_DEPTH; i++) begin
      shared[i]  = capture_valid && 3'(2'(i - head_ptr)) < item_count && !items[i].ready && !items[i].asked
                && items[i].line == items[capture_slot].line && items[i].label == items[capture_slot].label;
      waiting[i] = 3'(2'(i - head_ptr)) < item_count && !items[i].ready && !items[i].asked && !shared[i];
    end
  end

  // Oldest FOLD not yet sent to the run buffer
  always_comb begin
    ask_found = 1'b0;
    ask_slot  = head_ptr;
    for (int k = TREE_DEPTH - 1; k >= 0; k--) begin
      if (waiting[2'(head_ptr + k)]) begin
        ask_found = 1'b1;
        ask_slot  = 2'(head_ptr + k);
      end
    end
  end

  // Each item's line is compared with the finished line beside the search,
  // so that only a select follows the search on the way to the run buffer's
  // read enable.
  always_comb begin
    for (int i = 0; i < TREE_DEPTH; i++) begin
      line_finished_at[i] = LINE_BITS'(finished_line - items[i].line) < LINE_BITS'(128);
    end
  end

  assign ask_item      = items[ask_slot];
  assign line_finished = finished_any && line_finished_at[ask_slot];
  assign side_request  = ask_found && line_finished;
  assign side_addr     = ask_base + 9'(ask_item.label);

  // A FOLD's parent line is the current line, once finished, or one of the
  // two before it, whose run-buffer entries stay kept until its translation
  // is read.
  assign ask_back = side_line[1:0] - ask_item.line[1:0];

  always_comb begin
    unique case (ask_back)
      2'd0:    ask_base = side_bases[0];
      2'd1:    ask_base = side_bases[1];
      default: ask_base = side_bases[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr      <= '0;
      tail_ptr      <= '0;
      item_count    <= '0;
      fold_ready    <= 1'b0;
      access_valid  <= 1'b0;
      access_slot   <= '0;
      capture_valid <= 1'b0;
      capture_slot  <= '0;
      cache_valid   <= 1'b0;
      cache_line    <= '0;
      cache_index   <= '0;
      cache_labeled <= 1'b0;
      cache_label   <= '0;
      for (int i = 0; i < TREE_DEPTH; i++) begin
        items[i] <= '0;
      end
    end else begin
      access_valid  <= side_grant;
      access_slot   <= ask_slot;
      capture_valid <= access_valid;
      capture_slot  <= access_slot;
      if (item_push) begin
        tail_ptr                <= tail_ptr + 1'b1;
        items[tail_ptr].op      <= fold_op;
        items[tail_ptr].ready   <= !push_fold || push_cached;
        items[tail_ptr].asked   <= 1'b0;
        items[tail_ptr].labeled <= push_cached ? cache_labeled : 1'b1;
        items[tail_ptr].label   <= push_cached ? cache_label : fold_index;
        items[tail_ptr].line    <= fold_line;
        items[tail_ptr].area    <= fold_area;
        items[tail_ptr].peak    <= fold_peak;
      end
      if (side_grant) begin
        items[ask_slot].asked <= 1'b1;
      end
      for (int i = 0; i < TREE_DEPTH; i++) begin
        if (shared[i] || (capture_valid && capture_slot == 2'(i))) begin
          items[i].ready   <= 1'b1;
          items[i].labeled <= side_data[30];
          items[i].label   <= side_data[29:22];
        end
      end
      if (capture_valid) begin
        cache_valid   <= 1'b1;
        cache_line    <= items[capture_slot].line;
        cache_index   <= items[capture_slot].label;
        cache_labeled <= side_data[30];
        cache_label   <= side_data[29:22];
      end else if (line_done) begin
        cache_valid   <= 1'b0;
      end
      if (item_pop) begin
        head_ptr <= head_ptr + pop_count;
      end
      item_count <= item_count + 3'(item_push) - (item_pop ? 3'(pop_count) : 3'd0);
      fold_ready <= item_count + 3'(item_push) - (item_pop ? 3'(pop_count) : 3'd0) < 3'(TREE_DEPTH);
    end
  end

  // ---- Hand-over to the core ----
  // A FOLD at the head goes on in the cycle its translation arrives, unless
  // a FOLD or an EVAL stands behind it that could go along.
  assign second       = items[2'(head_ptr + 2'd1)];
  assign third        = items[2'(head_ptr + 2'd2)];
  assign second_valid = item_count > 3'd1;
  assign third_valid  = item_count > 3'd2;
  assign head_fold    = head.op == TREE_FOLD_DEFECT || head.op == TREE_FOLD_SEVERE;
  assign second_fold  = second.op == TREE_FOLD_DEFECT || second.op == TREE_FOLD_SEVERE;

  assign head_ready   = head.ready
                     || (capture_valid && capture_slot == head_ptr
                         && !(second_valid && (second.op == TREE_EVAL || second_fold)));
  assign head_labeled = head.ready ? head.labeled : side_data[30];
  assign head_label   = head.ready ? head.label : side_data[29:22];
  assign eval_credit  = 3'(rec_used) + 3'(evals_out) < 3'(REC_DEPTH);

  // ---- Folds that travel together ----
  // Two translated FOLDs of different levels into one object go to the core
  // as one operation, and so do the FOLDs into the object of the EVAL right
  // behind them, one of each level, with that EVAL. A defect and its severe
  // core then cost one slot, and so does the close of a small object with
  // children at its last pixel. The labels of the operation's parts are
  // equal, so the label needs no select. A FOLD waits while the translation
  // of a second FOLD that could go along is on its way.
  assign pair       = head_valid && head_fold && head.ready && head.labeled
                   && second_valid && second_fold && second.op != head.op
                   && second.ready && second.labeled && second.label == head.label;
  assign carry_one  = head_valid && head_fold && head.ready && head.labeled
                   && second_valid && second.op == TREE_EVAL && second.label == head.label;
  assign carry_two  = pair && third_valid && third.op == TREE_EVAL && third.label == head.label;
  assign pair_hold  = head_valid && head_fold && head.ready
                   && second_valid && second_fold && second.op != head.op && second.asked && !second.ready;

  assign carried_defect = head.op == TREE_FOLD_DEFECT ? head : second;
  assign carried_severe = head.op == TREE_FOLD_SEVERE ? head : second;

  always_comb begin
    tree_valid        = 1'b0;
    tree_op           = OP_EVAL;
    tree_line         = head.line;
    tree_area         = head.area;
    tree_peak         = head.peak;
    tree_carry_defect = 1'b0;
    tree_carry_severe = 1'b0;
    tree_severe_area  = '0;
    pop_count         = 2'd1;
    if (carry_two) begin
      tree_valid        = eval_credit;
      tree_line         = third.line;
      tree_area         = carried_defect.area;
      tree_peak         = carried_defect.peak;
      tree_carry_defect = 1'b1;
      tree_carry_severe = 1'b1;
      tree_severe_area  = carried_severe.area;
      pop_count         = 2'd3;
    end else if (carry_one) begin
      tree_valid        = eval_credit;
      tree_line         = second.line;
      tree_carry_defect = head.op == TREE_FOLD_DEFECT;
      tree_carry_severe = head.op == TREE_FOLD_SEVERE;
      tree_severe_area  = head.area;
      pop_count         = 2'd2;
    end else if (pair) begin
      tree_valid        = 1'b1;
      tree_op           = OP_FOLD_DEFECT;
      tree_area         = carried_defect.area;
      tree_peak         = carried_defect.peak;
      tree_carry_severe = 1'b1;
      tree_severe_area  = carried_severe.area;
      pop_count         = 2'd2;
    end else if (head_valid && head_ready && !pair_hold) begin
      unique case (head.op)
        TREE_FOLD_DEFECT: begin
          tree_valid = head_labeled;
          tree_op    = OP_FOLD_DEFECT;
        end
        TREE_FOLD_SEVERE: begin
          tree_valid = head_labeled;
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
  assign line_done     = head_valid && head.op == TREE_LINE_DONE;
  assign child_dropped = head_valid && head_ready && !head_labeled
                      && (head.op == TREE_FOLD_DEFECT || head.op == TREE_FOLD_SEVERE);
  assign item_pop      = line_done || child_dropped || (tree_valid && tree_ready);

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
  // The head entry drives rec_ directly. Each entry has its own clock gate, so
  // rec_ready only reaches the gate enables and not the record bits.
  assign record_in = {eval_line, eval_x, eval_area, eval_xmin, eval_xmax,
                      eval_defect_area, eval_severe_area, eval_count, eval_peak};
  assign rec_pop   = rec_valid && rec_ready;
  assign {rec_line, rec_x, rec_area, rec_xmin, rec_xmax, rec_defect_area, rec_severe_area,
          rec_count, rec_peak} = records[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_used  <= '0;
      rec_valid <= 1'b0;
    end else begin
      rec_used  <= rec_used + 2'(eval_valid) - 2'(rec_pop);
      rec_valid <= rec_used + 2'(eval_valid) - 2'(rec_pop) != 2'd0;
    end
  end

  for (genvar i = 0; i < REC_DEPTH; i++) begin : g_record
    logic    record_clk;
    logic    record_load;
    record_t record_next;

    if (i == 0) begin : g_head
      assign record_load = rec_pop || (eval_valid && rec_used == 2'd0);
      assign record_next = rec_used == 2'd2 ? records[1] : record_in;
    end else begin : g_tail
      assign record_load = eval_valid && rec_used - 2'(rec_pop) == 2'd1;
      assign record_next = record_in;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (record_load),
      .test_enable (test_mode),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        records[i] <= '0;
      end else begin
        records[i] <= record_next;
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
    .buffer_write_mask   (buffer_write_mask),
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
                && item_count == 3'd0
                && !access_valid
                && !capture_valid
                && evals_out == 2'd0
                && rec_used == 2'd0;
    end
  end

endmodule

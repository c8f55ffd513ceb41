// ============================================================================
// labeler_core.sv : run matching and node read-modify-write pipeline
// ============================================================================
module labeler_core
  import labeler_pkg::*;
#(
  parameter bit OBJECT_LEVEL = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // ---- Run stream ----------------------------------------------------------------
  input  logic                       run_valid,
  output logic                       run_ready,
  input  logic [1:0]                 run_type,
  input  logic [X_BITS-1:0]          run_start,
  input  logic [X_BITS-1:0]          run_end,
  input  logic [RUN_SUM_BITS-1:0]    run_sum,
  input  logic [PEAK_BITS-1:0]       run_peak,
  input  logic [LABEL_BITS-1:0]      run_parent,

  // ---- Closes and progress ---------------------------------------------------------
  output logic                       close_valid,
  input  logic                       close_ready,
  output logic [LABEL_BITS-1:0]      close_label,
  output logic [LINE_BITS-1:0]       close_line,
  output logic [X_BITS-1:0]          close_x,
  output logic [AREA_BITS-1:0]       close_area,
  output logic [SUM_BITS-1:0]        close_sum,
  output logic [PEAK_BITS-1:0]       close_peak,
  output logic [LABEL_BITS-1:0]      close_parent,
  output logic [LINE_BITS-1:0]       prog_line,
  output logic [PROG_X_BITS-1:0]     prog_x,

  // ---- Tree operations, object level ----------------------------------------------
  input  logic                       tree_valid,
  output logic                       tree_ready,
  input  logic [2:0]                 tree_op,
  input  logic [LABEL_BITS-1:0]      tree_label,
  input  logic [LINE_BITS-1:0]       tree_line,
  input  logic [AREA_BITS-1:0]       tree_area,
  input  logic [PEAK_BITS-1:0]       tree_peak,
  input  logic                       line_done,
  input  logic [LINE_BITS-1:0]       line_done_line,
  output logic                       finished_any,
  output logic [LINE_BITS-1:0]       finished_line,

  // ---- Record read by EVAL --------------------------------------------------------
  output logic                       eval_valid,
  output logic [LINE_BITS-1:0]       eval_line,
  output logic [X_BITS-1:0]          eval_x,
  output logic [AREA_BITS-1:0]       eval_area,
  output logic [X_BITS-1:0]          eval_xmin,
  output logic [X_BITS-1:0]          eval_xmax,
  output logic [CHILD_AREA_BITS-1:0] eval_defect_area,
  output logic [CHILD_AREA_BITS-1:0] eval_severe_area,
  output logic [COUNT_BITS-1:0]      eval_count,
  output logic [PEAK_BITS-1:0]       eval_peak,

  // ---- Side read of the run buffer ------------------------------------------------
  input  logic                       side_request,
  input  logic [8:0]                 side_addr,
  output logic [31:0]                side_data,

  // ---- Node tables --------------------------------------------------------------
  output logic                       node_read_enable,
  output logic [LABEL_BITS-1:0]      node_read_addr,
  input  logic [RECORD_BITS-1:0]     node_read_data,
  output logic [2:0]                 node_write_enable,
  output logic [LABEL_BITS-1:0]      node_write_addr,
  output logic [RECORD_BITS-1:0]     node_write_data,
  output logic [RECORD_BITS-1:0]     node_write_mask,

  // ---- Run buffer ---------------------------------------------------------------
  output logic                       buffer_read_enable,
  output logic [8:0]                 buffer_read_addr,
  input  logic [31:0]                buffer_read_data,
  output logic                       buffer_write_enable,
  output logic [8:0]                 buffer_write_addr,
  output logic [31:0]                buffer_write_data,

  // ---- Status ---------------------------------------------------------------------
  output logic                       stat_run_dropped,
  output logic                       stat_label_exhausted,
  output logic                       stat_saturated,
  output logic                       idle
);

  // ==========================================================================
  // Types and constants
  // ==========================================================================
  typedef struct packed {
    logic [2:0]              kind;
    logic [LABEL_BITS-1:0]   label;
    logic                    labeled;
    logic [X_BITS-1:0]       x;
    logic [X_BITS-1:0]       y;
    logic [X_BITS:0]         length;
    logic [RUN_SUM_BITS-1:0] sum;
    logic [PEAK_BITS-1:0]    peak;
    logic [LABEL_BITS-1:0]   parent;
    logic                    first;
    logic                    carry;
    logic                    last;
    logic                    fresh;
    logic                    fresh_valid;
    logic [LABEL_BITS-1:0]   fresh_label;
    logic                    progress;
    logic [PROG_X_BITS-1:0]  progress_x;
    logic                    line_end;
    logic [LABEL_BITS-1:0]   origin;
    logic [1:0]              hops;
  } op_t;

  localparam int OPS          = 4;
  localparam int CLOSE_DEPTH  = 2;
  localparam logic [X_BITS-1:0]  X_LAST   = X_BITS'(LINE_PIXELS - 1);
  localparam logic [8:0]         RUNS_MAX = 9'(RUNS_PER_LINE);
  localparam logic [RECORD_BITS-1:0] ALIAS_MASK = {1'b1, {LABEL_BITS{1'b1}}, {ALIAS_LSB{1'b0}}};

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // ---- Run queue -------------------------------------------------------------
  logic                    item_valid;
  logic [1:0]              item_type;
  logic [X_BITS-1:0]       item_start;
  logic [X_BITS-1:0]       item_end;
  logic [RUN_SUM_BITS-1:0] item_sum;
  logic [PEAK_BITS-1:0]    item_peak;
  logic [LABEL_BITS-1:0]   item_parent;
  logic                    item_pop;
  logic                    items_empty;

  // ---- Previous line ----------------------------------------------------------
  logic                    prev_valid;
  run_entry_t              prev;
  logic                    prev_final;
  logic                    after_valid;
  logic [X_BITS-1:0]       after_start;
  logic                    prev_done;
  logic                    prev_pop;
  logic                    prefetch_idle;

  // ---- Line state ---------------------------------------------------------------
  logic [LINE_BITS-1:0]    line_tag;
  logic                    parity;
  logic                    started;
  logic [8:0]              line_runs;
  logic                    done_any;
  logic [LINE_BITS-1:0]    done_line;
  logic                    line_start_allowed;
  logic                    line_start_now;
  logic                    drain_wait;

  // ---- Current run --------------------------------------------------------------
  logic                    run_held;
  logic [X_BITS-1:0]       held_start;
  logic [X_BITS-1:0]       held_end;
  logic [RUN_SUM_BITS-1:0] held_sum;
  logic [PEAK_BITS-1:0]    held_peak;
  logic [LABEL_BITS-1:0]   held_parent;
  logic                    held_started;
  logic                    held_rooted;
  logic                    held_carry;
  logic                    head_joined;

  // ---- Matcher decision -----------------------------------------------------------
  logic [X_BITS-1:0]       view_start;
  logic [X_BITS-1:0]       view_end;
  logic [X_BITS:0]         end_plus;
  logic [X_BITS:0]         prev_end_plus;
  logic                    overlaps;
  logic                    reaches;
  logic                    after_clear;
  logic                    passable;
  logic                    buffer_full;
  logic                    match_push;
  op_t                     match_op;
  logic                    match_stall;
  logic                    match_pop_item;
  logic                    match_pop_prev;
  logic                    match_load;
  logic                    match_done;
  logic                    match_join_set;
  logic                    match_carry_set;
  logic                    match_rooted;
  logic                    match_take_spare;
  logic                    match_exhausted;
  logic                    match_drop;
  logic                    match_set_progress;
  logic [PROG_X_BITS-1:0]  match_progress_x;
  logic                    match_set_line_end;
  logic                    pending_progress;
  logic [PROG_X_BITS-1:0]  pending_progress_x;
  logic                    pending_line_end;
  logic                    null_push;
  logic                    match_go;

  // ---- Free labels ---------------------------------------------------------------
  logic                    spare_valid;
  logic [LABEL_BITS-1:0]   spare_label;
  logic                    labels_exhausted;
  logic                    give_up;
  logic [LABEL_BITS-1:0]   give_up_label;

  // ---- Operation queue -----------------------------------------------------------
  op_t                     ops [OPS];
  logic [1:0]              issue_ptr;
  logic [1:0]              tail_ptr;
  logic [2:0]              op_count;
  logic [2:0]              unissued;
  logic                    space;
  logic                    push;
  op_t                     push_op;
  logic                    tree_push;
  op_t                     tree_entry;
  op_t                     null_entry;
  op_t                     issue_op;
  logic [1:0]              issue_slot;
  logic                    issue_from_queue;
  logic                    issue_bypass;
  logic                    issue_go;
  logic                    commit;
  logic                    replay;

  // ---- Pipeline stages ------------------------------------------------------------
  logic                    issue_valid;
  logic [1:0]              issue_stage_slot;
  logic [LABEL_BITS-1:0]   issue_label;
  logic                    issue_read;
  logic                    issue_closes;
  logic                    read_valid;
  logic [1:0]              read_slot;
  logic [LABEL_BITS-1:0]   read_label;
  logic                    read_closes;
  logic                    modify_valid;
  logic [1:0]              modify_slot;
  logic [LABEL_BITS-1:0]   modify_label;
  logic                    modify_closes;
  logic                    forward_write;
  logic                    forward_last;
  logic                    forward_older;
  logic                    forward_held;
  logic                    held_valid_after;
  logic [LABEL_BITS-1:0]   held_label_after;
  logic                    give_up_q;
  logic                    release_q;
  logic                    release_parity_q;
  logic [LABEL_BITS-1:0]   give_up_label_q;
  logic                    give_up_parity_q;
  logic [1:0]              saturations_q;
  logic [2:0]              closes_in_flight;
  logic                    op_closes;

  // ---- Records --------------------------------------------------------------------
  logic                    data_clk;
  logic                    data_enable;
  node_record_t            captured;
  node_record_t            write_data;
  node_record_t            last_data;
  node_record_t            older_data;
  node_record_t            held_data;
  logic                    write_valid;
  logic                    write_masked;
  logic [LABEL_BITS-1:0]   write_label;
  logic                    last_valid;
  logic [LABEL_BITS-1:0]   last_label;
  logic                    held_valid;
  logic [LABEL_BITS-1:0]   held_label;
  logic                    root_valid;

  // ---- Path compression ---------------------------------------------------------
  logic                    compress_valid;
  logic [LABEL_BITS-1:0]   compress_label;
  logic [LABEL_BITS-1:0]   compress_root;
  logic                    compress_go;

  // ---- Modify stage -------------------------------------------------------------
  op_t                     op;
  node_record_t            operand;
  node_record_t            record;
  node_record_t            base;
  node_record_t            other;
  node_record_t            updated;
  node_record_t            empty_record;
  logic                    held_hit;
  logic                    needs_root;
  logic                    stale;
  logic                    active;
  logic                    is_run;
  logic                    is_retire;
  logic                    is_fold;
  logic                    is_eval;
  logic                    root_known;
  logic                    establish;
  logic                    merge;
  logic                    carry_in;
  logic                    fresh_ok;
  logic                    contribute;
  logic                    evict;
  logic                    closes;
  logic [X_BITS-1:0]       prove_x;
  logic                    held_load;
  node_record_t            held_next;
  logic [LABEL_BITS-1:0]   held_label_next;
  logic                    store;
  logic                    store_masked;
  logic [LABEL_BITS-1:0]   store_label;
  node_record_t            store_data;
  logic                    rooted_after;
  logic [LABEL_BITS-1:0]   label_after;
  logic [LABEL_BITS-1:0]   written_runs;
  logic [X_BITS:0]         contribution;
  logic [AREA_BITS+1:0]    area_with_run;
  logic [AREA_BITS+1:0]    area_with_all;
  logic [X_BITS-1:0]       min_other;
  logic [X_BITS-1:0]       min_run;
  logic [X_BITS-1:0]       max_other;
  logic [X_BITS-1:0]       max_run;
  logic [X_BITS-1:0]       min_step;
  logic [X_BITS-1:0]       max_step;
  logic [EXTRA_BITS-1:0]   extra_next;
  logic                    payload_run_saturated;
  logic                    payload_merge_saturated;
  logic                    payload_fold_saturated;
  logic                    run_saturated;
  logic                    merge_saturated;
  logic [1:0]              saturations;
  logic [2:0]              saturation_backlog;
  logic [SUM_BITS-1:0]     view_sum;
  logic [PEAK_BITS-1:0]    view_peak;
  logic [LABEL_BITS-1:0]   view_parent;
  logic [CHILD_AREA_BITS-1:0] view_defect_area;
  logic [CHILD_AREA_BITS-1:0] view_severe_area;
  logic [COUNT_BITS-1:0]   view_count;
  logic [PEAK_BITS-1:0]    view_child_peak;

  // ---- Close queue ---------------------------------------------------------------
  logic                    close_push;
  logic [1:0]              close_used;
  logic                    closes_empty;

  // ==========================================================================
  // Run queue and previous-line prefetch
  // ==========================================================================
  labeler_run_queue #(.DEPTH(2)) u_run_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .run_valid   (run_valid),
    .run_ready   (run_ready),
    .run_type    (run_type),
    .run_start   (run_start),
    .run_end     (run_end),
    .run_sum     (run_sum),
    .run_peak    (run_peak),
    .run_parent  (run_parent),
    .head_valid  (item_valid),
    .head_type   (item_type),
    .head_start  (item_start),
    .head_end    (item_end),
    .head_sum    (item_sum),
    .head_peak   (item_peak),
    .head_parent (item_parent),
    .pop         (item_pop),
    .empty       (items_empty)
  );

  labeler_prefetch #(.DEPTH(4)) u_prefetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .line_start   (line_start_now),
    .line_runs    (line_runs),
    .line_parity  (parity),
    .read_enable  (buffer_read_enable),
    .read_addr    (buffer_read_addr),
    .read_data    (buffer_read_data),
    .captured     (side_data),
    .side_request (side_request),
    .side_addr    (side_addr),
    .head_valid   (prev_valid),
    .head         (prev),
    .head_final   (prev_final),
    .next_valid   (after_valid),
    .next_start   (after_start),
    .all_taken    (prev_done),
    .pop          (prev_pop),
    .idle         (prefetch_idle)
  );

  // ==========================================================================
  // Line control
  // ==========================================================================
  // A line start waits until every operation of the ending line has left the
  // pipeline, because parity and the run-buffer halves change with it. At the
  // object level it also waits for LINE_DONE of the line before, so the folds
  // that translate through the half about to be overwritten have all arrived.
  assign parity = line_tag[0];
  assign drain_wait = !run_held && item_valid && item_type == ITEM_LINE_START;

  always_comb begin
    line_start_allowed = 1'b1;
    if (OBJECT_LEVEL && started) begin
      line_start_allowed = done_any && !(LINE_BITS'(done_line - line_tag) >= LINE_BITS'(128));
    end
  end

  assign line_start_now = drain_wait
                       && line_start_allowed
                       && op_count == 3'd0
                       && !issue_valid
                       && !read_valid
                       && !modify_valid
                       && !write_valid
                       && !compress_valid
                       && !give_up_q
                       && !pending_progress
                       && !pending_line_end
                       && prefetch_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tag  <= '1;
      started   <= 1'b0;
      line_runs <= '0;
      done_any  <= 1'b0;
      done_line <= '0;
    end else begin
      if (line_start_now) begin
        line_tag  <= line_tag + 1'b1;
        started   <= 1'b1;
        line_runs <= '0;
      end else if (match_go && match_load) begin
        line_runs <= line_runs + 1'b1;
      end else if (match_go && match_done && !run_held) begin
        line_runs <= line_runs + 1'b1;
      end
      if (line_done) begin
        done_any  <= 1'b1;
        done_line <= line_done_line;
      end
    end
  end

  // ==========================================================================
  // Matcher
  // ==========================================================================
  // One decision per cycle over the head item, the current run and the first
  // previous-line run. Each previous run is passed or joined, and each current
  // run ends with exactly one operation that carries its run-buffer write.
  assign view_start    = run_held ? held_start : item_start;
  assign view_end      = run_held ? held_end : item_end;
  assign end_plus      = {1'b0, view_end} + 1'b1;
  assign prev_end_plus = {1'b0, prev.run_end} + 1'b1;
  assign overlaps      = prev_valid && {1'b0, prev.run_start} <= end_plus;
  assign reaches       = prev_valid && {1'b0, prev.run_end} >= end_plus;
  assign after_clear   = after_valid && {1'b0, after_start} > end_plus;
  assign buffer_full   = line_runs == RUNS_MAX;

  always_comb begin
    unique case (item_type)
      ITEM_LINE_END: passable = prev_valid;
      ITEM_MARK:     passable = prev_valid && prev_end_plus <= {1'b0, item_end};
      default:       passable = prev_valid && prev_end_plus < {1'b0, item_start};
    endcase
  end

  always_comb begin
    match_push         = 1'b0;
    match_op           = '0;
    match_stall        = 1'b0;
    match_pop_item     = 1'b0;
    match_pop_prev     = 1'b0;
    match_load         = 1'b0;
    match_done         = 1'b0;
    match_join_set     = 1'b0;
    match_carry_set    = 1'b0;
    match_rooted       = held_rooted;
    match_take_spare   = 1'b0;
    match_exhausted    = 1'b0;
    match_drop         = 1'b0;
    match_set_progress = 1'b0;
    match_progress_x   = '0;
    match_set_line_end = 1'b0;

    match_op.kind   = OP_RUN;
    match_op.x      = view_start;
    match_op.y      = view_end;
    match_op.length = {1'b0, view_end} - {1'b0, view_start} + 1'b1;
    match_op.sum    = run_held ? held_sum : item_sum;
    match_op.peak   = run_held ? held_peak : item_peak;
    match_op.parent = run_held ? held_parent : item_parent;
    match_op.first  = !held_started || !run_held;
    match_op.carry  = run_held && held_carry;

    if (!run_held && !item_valid) begin
      match_stall = 1'b1;
    end else if (!run_held && item_type == ITEM_LINE_START) begin
      match_stall = 1'b1;
    end else if (!run_held && passable) begin
      // ---- Pass a previous run ----
      match_pop_prev = 1'b1;
      if (prev.labeled && !head_joined) begin
        match_push     = 1'b1;
        match_op.kind  = OP_RETIRE;
        match_op.label = prev.label;
        match_op.labeled = 1'b1;
        match_op.x     = prev.run_end;
      end
    end else if (!run_held && !prev_valid && !prev_done) begin
      match_stall = 1'b1;
    end else if (!run_held && item_type == ITEM_MARK) begin
      match_pop_item     = 1'b1;
      match_set_progress = 1'b1;
      match_progress_x   = item_end == X_LAST ? PROG_X_BITS'(LINE_PIXELS - 2) : PROG_X_BITS'(item_end);
    end else if (!run_held && item_type == ITEM_LINE_END) begin
      match_pop_item     = 1'b1;
      match_set_progress = 1'b1;
      match_progress_x   = PROG_X_BITS'(LINE_PIXELS);
      match_set_line_end = 1'b1;
    end else if (!run_held && buffer_full) begin
      match_pop_item     = 1'b1;
      match_drop         = 1'b1;
      match_set_progress = item_start != '0;
      match_progress_x   = PROG_X_BITS'(item_start) - 1'b1;
    end else begin
      // ---- Match the current run ----
      if (!run_held) begin
        match_pop_item     = 1'b1;
        match_set_progress = item_start != '0;
        match_progress_x   = PROG_X_BITS'(item_start) - 1'b1;
        match_rooted       = 1'b0;
      end
      if (prev_valid && head_joined) begin
        // The first previous run was joined by the run before, so its root
        // is the held record.
        match_rooted = 1'b1;
        if (reaches) begin
          match_push     = 1'b1;
          match_op.carry = 1'b1;
          match_op.last  = 1'b1;
          match_done     = 1'b1;
          match_join_set = 1'b1;
        end else begin
          match_pop_prev  = 1'b1;
          match_carry_set = 1'b1;
          match_load      = !run_held;
        end
      end else if (prev_valid && overlaps) begin
        if (!(reaches || prev_final || after_clear || after_valid)) begin
          match_stall = 1'b1;
        end else begin
          match_push       = 1'b1;
          match_op.label   = prev.label;
          match_op.labeled = prev.labeled;
          match_op.last    = reaches || prev_final || after_clear;
          match_op.fresh   = match_op.last && !match_rooted && !match_op.carry && !prev.labeled;
          match_rooted     = match_rooted || prev.labeled;
          if (reaches) begin
            match_join_set = prev.labeled;
          end else begin
            match_pop_prev = 1'b1;
          end
          match_done = match_op.last;
          match_load = !run_held && !match_op.last;
        end
      end else if (!prev_valid && !prev_done) begin
        match_stall = 1'b1;
      end else begin
        match_push     = 1'b1;
        match_op.last  = 1'b1;
        match_op.fresh = !match_rooted && !match_op.carry;
        match_done     = 1'b1;
      end

      if (match_op.fresh && !match_stall) begin
        if (spare_valid) begin
          match_take_spare     = 1'b1;
          match_op.fresh_valid = 1'b1;
          match_op.fresh_label = spare_label;
        end else if (labels_exhausted) begin
          match_exhausted = 1'b1;
        end else begin
          match_stall = 1'b1;
        end
      end
    end

    if (match_stall) begin
      match_push     = 1'b0;
      match_pop_item = 1'b0;
      match_pop_prev = 1'b0;
      match_load     = 1'b0;
      match_done     = 1'b0;
      match_set_progress = 1'b0;
      match_set_line_end = 1'b0;
    end

    match_op.origin     = match_op.label;
    match_op.progress   = pending_progress;
    match_op.progress_x = pending_progress_x;
    match_op.line_end   = pending_line_end;
  end

  // A progress step with no operation to ride on goes down as a null operation.
  assign null_push   = !match_push && (pending_progress || pending_line_end);

  // ---- Arbitration with the tree operations ----
  assign space      = op_count != 3'(OPS);
  // Runs keep priority, so a burst of folds never holds back the run stream.
  // Tree operations take the slots that the matcher leaves, at the latest in
  // the line blanking.
  assign tree_push  = OBJECT_LEVEL && tree_valid && space && !(drain_wait && line_start_allowed) && !(match_push && !match_stall);
  assign tree_ready = tree_push;
  assign match_go   = !match_stall && (!match_push || (space && !tree_push));

  always_comb begin
    tree_entry             = '0;
    tree_entry.kind        = tree_op;
    tree_entry.label       = tree_label;
    tree_entry.origin      = tree_label;
    tree_entry.sum         = RUN_SUM_BITS'(tree_area);
    tree_entry.peak        = tree_peak;
    tree_entry.parent      = tree_line;
  end

  always_comb begin
    null_entry            = '0;
    null_entry.kind       = OP_NULL;
    null_entry.progress   = pending_progress;
    null_entry.progress_x = pending_progress_x;
    null_entry.line_end   = pending_line_end;
  end

  always_comb begin
    push    = 1'b0;
    push_op = match_op;
    if (tree_push) begin
      push    = 1'b1;
      push_op = tree_entry;
    end else if (match_go && match_push) begin
      push    = 1'b1;
    end else if (space && null_push) begin
      push    = 1'b1;
      push_op = null_entry;
    end
  end

  assign item_pop = (match_go && match_pop_item) || line_start_now;
  assign prev_pop = match_go && match_pop_prev;

  // ---- Matcher state ----
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_held     <= 1'b0;
      held_start   <= '0;
      held_end     <= '0;
      held_sum     <= '0;
      held_peak    <= '0;
      held_parent  <= '0;
      held_started <= 1'b0;
      held_rooted  <= 1'b0;
      held_carry   <= 1'b0;
      head_joined  <= 1'b0;
    end else begin
      if (line_start_now) begin
        head_joined <= 1'b0;
      end else if (match_go) begin
        if (match_pop_prev) begin
          head_joined <= 1'b0;
        end
        if (match_join_set) begin
          head_joined <= 1'b1;
        end
        if (match_load) begin
          run_held     <= 1'b1;
          held_start   <= item_start;
          held_end     <= item_end;
          held_sum     <= item_sum;
          held_peak    <= item_peak;
          held_parent  <= item_parent;
          held_started <= match_push;
          held_rooted  <= match_rooted;
          held_carry   <= match_carry_set;
        end else if (match_done) begin
          run_held <= 1'b0;
        end else if (run_held) begin
          held_started <= held_started || match_push;
          held_rooted  <= match_rooted;
          held_carry   <= match_push ? 1'b0 : (held_carry || match_carry_set);
        end
      end
    end
  end

  // ---- Pending progress ----
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_progress   <= 1'b0;
      pending_progress_x <= '0;
      pending_line_end   <= 1'b0;
    end else begin
      if (push && !tree_push) begin
        pending_progress <= 1'b0;
        pending_line_end <= 1'b0;
      end
      if (match_go && match_set_progress) begin
        pending_progress   <= 1'b1;
        pending_progress_x <= match_progress_x;
      end
      if (match_go && match_set_line_end) begin
        pending_line_end <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Free labels
  // ==========================================================================
  labeler_free_map u_free_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .release_lines  (release_q),
    .release_parity (release_parity_q),
    .give_up        (give_up_q),
    .give_up_label  (give_up_label_q),
    .give_up_parity (give_up_parity_q),
    .spare_valid    (spare_valid),
    .spare_label    (spare_label),
    .spare_take     (match_go && match_take_spare),
    .exhausted      (labels_exhausted)
  );

  // ==========================================================================
  // Operation queue and issue
  // ==========================================================================
  // Operations stay queued until they commit in the modify stage. A stale
  // label found there sends the operation straight back to issue with its
  // alias, and the younger operations in issue and read are issued again.
  assign issue_from_queue = unissued != 3'd0;
  assign issue_bypass     = unissued == 3'd0 && push;
  assign issue_slot       = issue_from_queue ? issue_ptr : tail_ptr;
  assign issue_op         = issue_from_queue ? ops[issue_ptr] : push_op;
  assign op_closes        = issue_op.kind == OP_RETIRE && issue_op.labeled;
  assign issue_go         = (issue_from_queue || issue_bypass)
                         && !replay
                         && (!op_closes || 4'(close_used) + 4'(closes_in_flight) < 4'(CLOSE_DEPTH));
  assign commit           = modify_valid && !stale;
  assign replay           = modify_valid && stale;

  assign closes_in_flight = 3'(issue_valid && issue_closes)
                          + 3'(read_valid && read_closes)
                          + 3'(modify_valid && modify_closes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ptr  <= '0;
      tail_ptr   <= '0;
      op_count   <= '0;
      unissued   <= '0;
    end else begin
      if (push) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      op_count <= op_count + 3'(push) - 3'(commit);
      if (replay) begin
        issue_ptr <= modify_slot + 1'b1;
        unissued  <= op_count - 1'b1 + 3'(push);
      end else begin
        if (issue_go) begin
          issue_ptr <= issue_slot + 1'b1;
        end
        unissued <= unissued + 3'(push) - 3'(issue_go);
      end
    end
  end

  // Each entry has its own clock gate, opened for a push or for the label
  // rewrite of a replay.
  for (genvar i = 0; i < OPS; i++) begin : g_op_entry
    logic entry_clk;
    logic entry_push;
    logic entry_replay;

    assign entry_push   = push && tail_ptr == 2'(i);
    assign entry_replay = replay && modify_slot == 2'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_push || entry_replay),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    op_t entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (entry_replay) begin
        entry.label <= operand.extra[EXTRA_BITS-1 -: LABEL_BITS];
        entry.hops  <= op.hops == 2'd3 ? 2'd3 : op.hops + 1'b1;
      end else begin
        entry <= push_op;
      end
    end

    assign ops[i] = entry;
  end

  // ==========================================================================
  // Pipeline: issue, read, capture and modify, write
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_stage_slot <= '0;
      issue_label      <= '0;
      issue_read       <= 1'b0;
      issue_closes     <= 1'b0;
      read_valid       <= 1'b0;
      read_slot        <= '0;
      read_label       <= '0;
      read_closes      <= 1'b0;
      modify_valid     <= 1'b0;
      modify_slot      <= '0;
      modify_label     <= '0;
      modify_closes    <= 1'b0;
      forward_write    <= 1'b0;
      forward_last     <= 1'b0;
      forward_older    <= 1'b0;
      forward_held     <= 1'b0;
    end else begin
      if (replay) begin
        issue_valid      <= 1'b1;
        issue_stage_slot <= modify_slot;
        issue_label      <= operand.extra[EXTRA_BITS-1 -: LABEL_BITS];
        issue_read       <= 1'b1;
        issue_closes     <= modify_closes;
      end else begin
        issue_valid      <= issue_go;
        issue_stage_slot <= issue_slot;
        issue_label      <= issue_op.label;
        issue_read       <= needs_read(issue_op.kind, issue_op.labeled);
        issue_closes     <= op_closes;
      end
      read_valid    <= issue_valid && !replay;
      read_slot     <= issue_stage_slot;
      read_label    <= issue_label;
      read_closes   <= issue_closes;
      modify_valid  <= read_valid && !replay;
      modify_slot   <= read_slot;
      modify_label  <= read_label;
      modify_closes <= read_closes;

      // Forwarding selects for the modify stage, youngest write first
      forward_write <= store && store_label == read_label;
      forward_last  <= write_valid && write_label == read_label;
      forward_older <= last_valid && last_label == read_label;
      forward_held  <= held_valid_after && held_label_after == read_label;
    end
  end

  function automatic logic needs_read(logic [2:0] kind, logic labeled);
    return labeled || kind == OP_FOLD_DEFECT || kind == OP_FOLD_SEVERE || kind == OP_EVAL;
  endfunction

  // ---- Node table port A ----
  // A read that would meet a write of the same address in the same cycle is
  // dropped, and the modify stage takes that record from the older write copy.
  assign node_read_enable = issue_valid && issue_read && !(write_valid && write_label == issue_label);
  assign node_read_addr   = issue_label;

  // ---- Record registers on a gated clock ----
  assign data_enable = read_valid || modify_valid || write_valid || last_valid;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured   <= '0;
      write_data <= '0;
      last_data  <= '0;
      older_data <= '0;
      held_data  <= '0;
    end else begin
      captured   <= node_read_data;
      write_data <= store_data;
      last_data  <= write_data;
      older_data <= last_data;
      if (held_load) begin
        held_data <= held_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_masked <= 1'b0;
      write_label  <= '0;
      last_valid   <= 1'b0;
      last_label   <= '0;
      held_valid   <= 1'b0;
      held_label   <= '0;
      root_valid   <= 1'b0;
    end else begin
      write_valid  <= store;
      write_masked <= store_masked;
      write_label  <= store_label;
      last_valid   <= write_valid;
      last_label   <= write_label;
      if (held_load) begin
        held_valid <= 1'b1;
        held_label <= held_label_next;
      end
      if (commit && is_run) begin
        root_valid <= !op.last && (root_known || establish);
      end
    end
  end

  // ---- Node table port B ----
  // Path compression writes use port B only when the pipeline leaves it free,
  // and never onto the address that port A reads in the same cycle.
  assign compress_go = compress_valid && !write_valid && !(node_read_enable && node_read_addr == compress_label);

  always_comb begin
    node_write_enable = 3'b000;
    node_write_addr   = write_label;
    node_write_data   = write_data;
    node_write_mask   = '1;
    if (write_valid) begin
      node_write_enable = write_masked ? 3'b100 : 3'b111;
      node_write_mask   = write_masked ? ALIAS_MASK : '1;
    end else if (compress_go) begin
      node_write_enable = 3'b100;
      node_write_addr   = compress_label;
      node_write_data   = '0;
      node_write_data[ALIAS_LSB +: LABEL_BITS] = compress_root;
      node_write_mask   = ALIAS_MASK;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compress_valid <= 1'b0;
      compress_label <= '0;
      compress_root  <= '0;
    end else begin
      if (compress_go) begin
        compress_valid <= 1'b0;
      end
      if (commit && needs_root && op.hops >= 2'd2 && !compress_valid) begin
        compress_valid <= 1'b1;
        compress_label <= op.origin;
        compress_root  <= modify_label;
      end
    end
  end

  // ==========================================================================
  // Modify stage
  // ==========================================================================
  assign op = ops[modify_slot];

  always_comb begin
    if (forward_write) begin
      operand = write_data;
    end else if (forward_last) begin
      operand = last_data;
    end else if (forward_older) begin
      operand = older_data;
    end else begin
      operand = captured;
    end
  end

  // The held-record match is formed a cycle early against the held label that
  // the operation ahead leaves behind, to keep the compare out of this stage.
  assign held_valid_after = held_load || held_valid;
  assign held_label_after = held_load ? held_label_next : held_label;
  assign held_hit         = forward_held;
  assign record    = held_hit ? held_data : operand;
  assign is_run    = op.kind == OP_RUN;
  assign is_retire = op.kind == OP_RETIRE;
  assign is_fold   = op.kind == OP_FOLD_DEFECT || op.kind == OP_FOLD_SEVERE;
  assign is_eval   = op.kind == OP_EVAL;
  assign needs_root = ((is_run || is_retire) && op.labeled) || is_fold || is_eval;
  assign stale     = needs_root && !held_hit && !operand.root;
  assign active    = modify_valid && !stale;

  // ---- Run operations ----
  assign root_known = op.first ? op.carry : root_valid;
  assign establish  = is_run && op.labeled && !root_known;
  assign merge      = is_run && op.labeled && root_known && !held_hit;
  assign carry_in   = is_run && op.first && op.carry;
  assign fresh_ok   = is_run && op.last && op.fresh && op.fresh_valid;
  assign contribute = carry_in || establish || fresh_ok;
  assign evict      = held_valid && ((establish && !held_hit) || fresh_ok);

  // ---- Close check ----
  assign closes  = is_retire && op.labeled && record.seen != parity && record.reach == op.x;
  assign prove_x = op.x == X_LAST ? X_LAST : op.x + 1'b1;

  // ---- Record update ----
  always_comb begin
    empty_record       = '0;
    empty_record.root  = 1'b1;
    empty_record.x_min = X_LAST;
  end

  always_comb begin
    base  = held_data;
    other = '0;
    if (fresh_ok) begin
      base = empty_record;
    end else if (establish || is_fold) begin
      base = record;
    end
    if (merge) begin
      other = operand;
    end
  end

  assign contribution  = contribute ? op.length : '0;
  assign area_with_run = {2'b00, base.area} + (AREA_BITS+2)'(contribution);
  assign area_with_all = {2'b00, base.area} + (AREA_BITS+2)'(contribution) + {2'b00, other.area};
  assign min_other     = merge ? other.x_min : X_LAST;
  assign max_other     = merge ? other.x_max : '0;
  assign min_run       = contribute ? op.x : X_LAST;
  assign max_run       = contribute ? op.y : '0;
  assign min_step      = min_other < base.x_min ? min_other : base.x_min;
  assign max_step      = max_other > base.x_max ? max_other : base.x_max;

  always_comb begin
    updated       = base;
    updated.root  = 1'b1;
    updated.area  = area_with_all[AREA_BITS+1:AREA_BITS] != 2'b00 ? '1 : area_with_all[AREA_BITS-1:0];
    updated.x_min = min_run < min_step ? min_run : min_step;
    updated.x_max = max_run > max_step ? max_run : max_step;
    updated.extra = extra_next;
    if (contribute) begin
      updated.reach = op.y;
      updated.seen  = parity;
    end
  end

  assign run_saturated   = contribute && (area_with_run[AREA_BITS] || payload_run_saturated);
  assign merge_saturated = merge && (area_with_all[AREA_BITS+1:AREA_BITS] != 2'b00 || payload_merge_saturated);

  // ---- Level payload ----
  if (OBJECT_LEVEL) begin : g_object
    object_payload u_payload (
      .base             (base.extra),
      .other            (other.extra),
      .merge            (merge),
      .fold_defect      (op.kind == OP_FOLD_DEFECT),
      .fold_severe      (op.kind == OP_FOLD_SEVERE),
      .fold_area        (op.sum[AREA_BITS-1:0]),
      .fold_peak        (op.peak),
      .result           (extra_next),
      .merge_saturated  (payload_merge_saturated),
      .fold_saturated   (payload_fold_saturated),
      .view             (record.extra),
      .view_defect_area (view_defect_area),
      .view_severe_area (view_severe_area),
      .view_count       (view_count),
      .view_peak        (view_child_peak)
    );
    assign payload_run_saturated = 1'b0;
    assign view_sum    = '0;
    assign view_peak   = '0;
    assign view_parent = '0;
  end else begin : g_defect
    defect_payload u_payload (
      .base                 (base.extra),
      .other                (other.extra),
      .merge                (merge),
      .contribute           (contribute),
      .run_sum              (op.sum),
      .run_peak             (op.peak),
      .run_parent           (op.parent),
      .result               (extra_next),
      .contribute_saturated (payload_run_saturated),
      .merge_saturated      (payload_merge_saturated),
      .view                 (record.extra),
      .view_sum             (view_sum),
      .view_peak            (view_peak),
      .view_parent          (view_parent)
    );
    assign payload_fold_saturated = 1'b0;
    assign view_defect_area = '0;
    assign view_severe_area = '0;
    assign view_count       = '0;
    assign view_child_peak  = '0;
  end

  // ---- Held record, node write and label release ----
  always_comb begin
    held_load       = 1'b0;
    held_next       = updated;
    held_label_next = held_label;
    store           = 1'b0;
    store_masked    = 1'b0;
    store_label     = modify_label;
    store_data      = updated;
    give_up         = 1'b0;
    give_up_label   = modify_label;

    if (active && is_run) begin
      if (establish || merge || carry_in || fresh_ok) begin
        held_load = 1'b1;
      end
      if (establish) begin
        held_label_next = modify_label;
      end
      if (fresh_ok) begin
        held_label_next = op.fresh_label;
      end
      if (evict) begin
        store       = 1'b1;
        store_label = held_label;
        store_data  = held_data;
      end
      if (merge) begin
        store        = 1'b1;
        store_masked = 1'b1;
        store_data   = operand;
        store_data.root = 1'b0;
        store_data.extra[EXTRA_BITS-1 -: LABEL_BITS] = held_label;
        give_up      = 1'b1;
      end
    end

    if (active && closes) begin
      give_up = 1'b1;
      if (OBJECT_LEVEL) begin
        // The proving x is kept in the reach field for the EVAL read.
        if (held_hit) begin
          held_load       = 1'b1;
          held_next       = held_data;
          held_next.reach = prove_x;
        end else begin
          store            = 1'b1;
          store_data       = operand;
          store_data.reach = prove_x;
        end
      end
    end

    if (active && is_fold) begin
      if (held_hit) begin
        held_load = 1'b1;
      end else begin
        store = 1'b1;
      end
    end
  end

  // ---- Run buffer write ----
  assign rooted_after = root_known || establish || fresh_ok;
  assign label_after  = fresh_ok ? op.fresh_label : (establish ? modify_label : held_label);

  // Current runs reach this stage in order, so a count of the ones written
  // gives the run-buffer index.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_runs <= '0;
    end else if (line_start_now) begin
      written_runs <= '0;
    end else if (active && is_run && op.last) begin
      written_runs <= written_runs + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_enable <= 1'b0;
      buffer_write_addr   <= '0;
      buffer_write_data   <= '0;
    end else begin
      buffer_write_enable <= active && is_run && op.last;
      buffer_write_addr   <= {parity, written_runs};
      buffer_write_data   <= {1'b0, rooted_after, rooted_after ? label_after : 8'd0, op.y, op.x};
    end
  end

  // ==========================================================================
  // Closes, progress, records and status
  // ==========================================================================
  assign close_push = active && closes;

  labeler_close_queue #(.DEPTH(CLOSE_DEPTH)) u_close_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .push            (close_push),
    .push_label      (modify_label),
    .push_line       (line_tag),
    .push_x          (prove_x),
    .push_area       (OBJECT_LEVEL ? '0 : record.area),
    .push_sum        (view_sum),
    .push_peak       (view_peak),
    .push_parent     (view_parent),
    .progress        (active && op.progress),
    .progress_x      (op.progress_x),
    .used            (close_used),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_label     (close_label),
    .close_line      (close_line),
    .close_x         (close_x),
    .close_area      (close_area),
    .close_sum       (close_sum),
    .close_peak      (close_peak),
    .close_parent    (close_parent),
    .prog_line       (prog_line),
    .prog_x          (prog_x),
    .empty           (closes_empty)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_any  <= 1'b0;
      finished_line <= '0;
    end else if (active && op.line_end) begin
      finished_any  <= 1'b1;
      finished_line <= line_tag;
    end
  end

  // The EVAL record leaves unregistered; the object partition writes it
  // straight into its record queue.
  assign eval_valid       = active && is_eval;
  assign eval_line        = op.parent;
  assign eval_x           = record.reach;
  assign eval_area        = record.area;
  assign eval_xmin        = record.x_min;
  assign eval_xmax        = record.x_max;
  assign eval_defect_area = view_defect_area;
  assign eval_severe_area = view_severe_area;
  assign eval_count       = view_count;
  assign eval_peak        = view_child_peak;

  // ---- Status pulses ----
  // A run that both extends a region and absorbs another counts as two
  // updates, so saturations queue up and leave one pulse per cycle.
  assign saturations = 2'(active && (run_saturated || (is_fold && payload_fold_saturated)))
                     + 2'(active && merge_saturated);

  // Label releases reach the free map a cycle later, which only the next line
  // start can observe, and it waits for them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      give_up_q        <= 1'b0;
      release_q        <= 1'b0;
      release_parity_q <= 1'b0;
      give_up_label_q  <= '0;
      give_up_parity_q <= 1'b0;
      saturations_q    <= '0;
    end else begin
      give_up_q        <= active && give_up;
      release_q        <= line_start_now;
      release_parity_q <= ~parity;
      give_up_label_q  <= give_up_label;
      give_up_parity_q <= parity;
      saturations_q    <= saturations;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_backlog   <= '0;
      stat_saturated       <= 1'b0;
      stat_run_dropped     <= 1'b0;
      stat_label_exhausted <= 1'b0;
      idle                 <= 1'b0;
    end else begin
      stat_saturated       <= saturation_backlog != 3'd0;
      saturation_backlog   <= saturation_backlog - 3'(saturation_backlog != 3'd0) + 3'(saturations_q);
      stat_run_dropped     <= match_go && match_drop;
      stat_label_exhausted <= match_go && match_exhausted;
      idle                 <= items_empty
                           && !run_held
                           && op_count == 3'd0
                           && !issue_valid
                           && !read_valid
                           && !modify_valid
                           && !write_valid
                           && !compress_valid
                           && !pending_progress
                           && !pending_line_end
                           && prefetch_idle
                           && closes_empty
                           && !give_up_q
                           && saturations_q == 2'd0
                           && saturation_backlog == 3'd0;
    end
  end

endmodule

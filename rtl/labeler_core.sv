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
  input  logic                       tree_carry_defect,
  input  logic                       tree_carry_severe,
  input  logic [AREA_BITS-1:0]       tree_severe_area,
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
  output logic                       side_grant,
  output logic [31:0]                side_data,
  output logic [LINE_BITS-1:0]       side_line,
  output logic [2:0][8:0]            side_bases,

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
  output logic [31:0]                buffer_write_mask,

  // ---- Status ---------------------------------------------------------------------
  output logic                       stat_run_dropped,
  output logic                       stat_label_exhausted,
  output logic                       stat_saturated,
  output logic [LABEL_BITS:0]        stat_open,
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
    logic [RUN_SUM_BITS-1:0] sum;
    logic [PEAK_BITS-1:0]    peak;
    logic [LABEL_BITS-1:0]   parent;
    logic                    first;
    logic                    carry;
    logic                    last;
    logic                    fresh;
    logic                    progress;
    logic [PROG_X_BITS-1:0]  progress_x;
    logic                    line_end;
    logic                    early;
    logic [LABEL_BITS-1:0]   origin;
    logic [1:0]              hops;
    logic                    carry_defect;
    logic                    carry_severe;
    logic [AREA_BITS-1:0]    severe_area;
  } op_t;

  localparam int OPS          = 4;
  localparam int RECENT       = 8;
  localparam int CLOSE_DEPTH  = 2;
  localparam logic [X_BITS-1:0]  X_LAST   = X_BITS'(LINE_PIXELS - 1);
  localparam logic [8:0]         RUNS_MAX = 9'(RUNS_PER_LINE);
  localparam logic [RECORD_BITS-1:0] ALIAS_MASK = {1'b1, {LABEL_BITS{1'b1}}, {ALIAS_LSB{1'b0}}};
  localparam logic [RECORD_BITS-1:0] LINK_MASK  = {{(RECORD_BITS-LINK_LSB-LINK_BITS){1'b0}},
                                                   {LINK_BITS{1'b1}}, {LINK_LSB{1'b0}}};

  // Port B writes: a whole record, the alias and link of an absorbed node, or
  // the link of a given-up node
  localparam logic [1:0] WRITE_FULL  = 2'd0;
  localparam logic [1:0] WRITE_ALIAS = 2'd1;
  localparam logic [1:0] WRITE_LINK  = 2'd2;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // ---- Run queue -------------------------------------------------------------
  logic                    item_valid;
  logic [1:0]              item_type;
  logic [X_BITS-1:0]       item_start;
  logic [X_BITS-1:0]       item_end;
  logic [X_BITS:0]         item_end_next;
  logic [X_BITS:0]         item_start_gap;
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
  logic                    captured_stale;
  logic                    relabel_valid;
  logic [LABEL_BITS-1:0]   relabel_from;
  logic [LABEL_BITS-1:0]   relabel_to;
  logic                    relabel_stale;
  logic                    probe_request;
  logic [LABEL_BITS-1:0]   probe_label;
  logic                    probe_go;
  logic                    probe_access;
  logic                    probe_result;
  logic                    run_written;
  logic                    rewrite_now;
  logic [8:0]              rewrite_addr;
  logic [LABEL_BITS-1:0]   rewrite_label;
  logic                    rewrite_busy;
  logic [LABEL_BITS-1:0]   probe_asked;
  logic                    probe_idle;

  // ---- Line state ---------------------------------------------------------------
  logic [LINE_BITS-1:0]    line_tag;
  logic                    parity;
  logic                    started;
  logic                    restarted;
  logic [8:0]              line_runs;
  logic                    done_any;
  logic [LINE_BITS-1:0]    done_line;
  logic                    done_current;
  logic                    done_previous;
  logic                    line_start_allowed;
  logic                    line_start_ready;
  logic                    line_start_now;
  logic                    drain_wait;
  logic                    release_hold;
  logic [1:0]              list_merged;
  logic                    merges_released;
  logic                    hold_q;
  logic [1:0]              line_before;
  logic [1:0]              line_two_before;

  // ---- Run-buffer addressing --------------------------------------------------------
  logic [9:0]              current_base;
  logic [9:0]              previous_base;
  logic [9:0]              back_base;
  logic [8:0]              previous_runs;
  logic [8:0]              previous_taken;
  logic [9:0]              keep_seq;
  logic [9:0]              take_seq;
  logic [9:0]              room_now;
  logic [9:0]              room_after;
  logic                    room_now_q;
  logic                    room_after_q;
  logic                    took_q;
  logic                    room;

  // ---- Late retires -----------------------------------------------------------------
  logic [8:0]              retire_limit;
  logic [8:0]              retire_limit_next;
  logic                    run_held_next;
  logic                    take_over;
  logic                    carried_over;
  logic                    late_active;
  logic                    late_early;
  logic [9:0]              late_seq;
  logic                    late_idle;
  logic                    late_read_request;
  logic [8:0]              late_read_addr;
  logic                    late_read_grant;
  logic                    late_request;
  logic                    late_final;
  logic [LABEL_BITS-1:0]   late_label;
  logic [X_BITS-1:0]       late_end;
  logic                    late_push_early;
  logic                    late_push;
  logic                    late_blocked;
  op_t                     late_entry;
  logic                    progress_open;
  logic                    matcher_push;

  // ---- Current run --------------------------------------------------------------
  logic                    run_held;
  logic [X_BITS-1:0]       held_start;
  logic [X_BITS-1:0]       held_end;
  logic [X_BITS:0]         held_end_next;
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
  logic                    give_up_parity;
  logic                    give_up_recycle;
  logic                    issue_late;
  logic                    read_late;
  logic                    modify_late;
  logic                    late_tail;
  logic                    recycle_pending;
  logic [LINK_BITS-1:0]    give_up_link;
  logic                    free_idle;
  logic                    splice_valid;
  logic [LABEL_BITS-1:0]   splice_label;
  logic [LINK_BITS-1:0]    splice_link;
  logic                    fetch_request;
  logic [LABEL_BITS-1:0]   fetch_label;
  logic                    fetch_go;
  logic                    fetch_meets_write;
  logic                    fetch_access;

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

  // ---- Fold redirect ----------------------------------------------------------------
  logic                    redirect_valid;
  logic                    redirect_take;
  logic                    redirect_clk;
  logic                    redirect_defect;
  logic                    redirect_pair;
  logic [AREA_BITS-1:0]    redirect_severe_area;
  logic [LABEL_BITS-1:0]   redirect_label;
  logic [AREA_BITS-1:0]    redirect_area;
  logic [PEAK_BITS-1:0]    redirect_peak;
  logic [LINE_BITS-1:0]    redirect_line;
  logic [LABEL_BITS-1:0]   redirect_origin;
  logic [1:0]              redirect_hops;
  op_t                     redirect_op;
  logic [2:0]              evals_queued;

  // ---- Labels merged into the held root and recent merges --------------------------
  logic                    absorbed_hit;
  logic                    read_absorbed;
  logic                    absorbed_clear;
  logic [LABEL_BITS-1:0]   prev_label;
  logic [LABEL_BITS-1:0]   tree_label_resolved;

  // ---- Pipeline stages ------------------------------------------------------------
  logic                    issue_valid;
  logic [1:0]              issue_stage_slot;
  logic [LABEL_BITS-1:0]   issue_label;
  logic                    issue_read;
  logic                    read_request;
  logic                    read_collide;
  logic                    read_hold;
  logic                    read_valid;
  logic [1:0]              read_slot;
  logic [LABEL_BITS-1:0]   read_label;
  op_t                     read_op;
  logic                    modify_valid;
  logic [1:0]              modify_slot;
  logic [LABEL_BITS-1:0]   modify_label;
  logic                    forward_write;
  logic                    forward_last;
  logic                    forward_held;
  logic                    root_from_write;
  logic                    root_from_last;
  logic                    operand_root;
  logic                    held_valid_after;
  logic [LABEL_BITS-1:0]   held_label_after;
  logic                    release_q;
  logic [1:0]              retires_pending;
  logic                    retire_credit;
  logic                    retire_push;
  logic                    retire_commit;

  // ---- Records --------------------------------------------------------------------
  logic                    data_clk;
  logic                    data_enable;
  node_record_t            captured;
  node_record_t            write_data;
  node_record_t            last_data;
  node_record_t            held_data;
  logic                    write_valid;
  logic [1:0]              write_kind;
  logic [LABEL_BITS-1:0]   write_label;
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
  logic                    adds_defect;
  logic                    adds_severe;
  logic                    is_carrier;
  logic                    run_labeled;
  logic                    op_first;
  logic                    op_carry;
  logic                    op_last;
  logic [X_BITS:0]         run_length;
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
  logic                    held_drop;
  node_record_t            held_next;
  logic [LABEL_BITS-1:0]   held_label_next;
  logic                    store;
  logic [1:0]              store_kind;
  logic [LABEL_BITS-1:0]   store_label;
  node_record_t            store_data;
  logic                    rooted_after;
  logic [LABEL_BITS-1:0]   label_after;
  logic [8:0]              write_address;
  logic [X_BITS:0]         contribution;
  logic [AREA_BITS+1:0]    area_with_all;
  logic [X_BITS-1:0]       min_other;
  logic [X_BITS-1:0]       min_run;
  logic [X_BITS-1:0]       max_other;
  logic [X_BITS-1:0]       max_run;
  logic                    run_below_base;
  logic                    run_below_other;
  logic                    other_below_base;
  logic                    run_above_base;
  logic                    run_above_other;
  logic                    other_above_base;
  logic [X_BITS-1:0]       extent_min;
  logic [X_BITS-1:0]       extent_max;
  logic [EXTRA_BITS-1:0]   extra_next;
  logic                    payload_saturated;
  logic                    defect_saturated;
  logic                    severe_saturated;
  logic                    op_saturated;
  logic                    run_saturation;
  logic                    saturation;
  logic                    counted_run;
  logic                    counted_last;
  logic                    counted_fold;
  logic                    counted_saturated;
  logic                    counted_defect_saturated;
  logic                    counted_severe_saturated;
  logic [1:0]              saturations;
  logic [2:0]              saturations_owed;
  logic                    counted_open;
  logic                    counted_end;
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
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .run_valid      (run_valid),
    .run_ready      (run_ready),
    .run_type       (run_type),
    .run_start      (run_start),
    .run_end        (run_end),
    .run_sum        (run_sum),
    .run_peak       (run_peak),
    .run_parent     (run_parent),
    .head_valid     (item_valid),
    .head_type      (item_type),
    .head_start     (item_start),
    .head_end       (item_end),
    .head_end_next  (item_end_next),
    .head_start_gap (item_start_gap),
    .head_sum       (item_sum),
    .head_peak      (item_peak),
    .head_parent    (item_parent),
    .pop            (item_pop),
    .empty          (items_empty)
  );

  labeler_prefetch #(.DEPTH(4)) u_prefetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .line_start   (line_start_now),
    .line_runs    (line_runs),
    .line_base    (current_base[8:0]),
    .flush        (match_go && take_over),
    .read_enable  (buffer_read_enable),
    .read_addr    (buffer_read_addr),
    .read_data    (buffer_read_data),
    .captured     (side_data),
    .side_request (side_request),
    .side_addr    (side_addr),
    .side_grant   (side_grant),
    .captured_stale (captured_stale),
    .relabel_valid  (relabel_valid),
    .relabel_from   (relabel_from),
    .relabel_to     (relabel_to),
    .relabel_stale  (relabel_stale),
    .probe_request  (probe_request),
    .probe_label    (probe_label),
    .probe_take     (probe_go),
    .rewrite_busy   (rewrite_busy),
    .rewrite_addr   (buffer_write_addr),
    .late_request (late_read_request),
    .late_addr    (late_read_addr),
    .late_grant   (late_read_grant),
    .head_valid   (prev_valid),
    .head         (prev),
    .head_final   (prev_final),
    .next_valid   (after_valid),
    .next_start   (after_start),
    .all_taken    (prev_done),
    .taken_count  (previous_taken),
    .run_count    (previous_runs),
    .pop          (prev_pop),
    .idle         (prefetch_idle)
  );

  labeler_late_retire u_late_retire (
    .clk               (clk),
    .rst_n             (rst_n),
    .line_start        (line_start_now),
    .take_over         (match_go && take_over),
    .retire_limit      (retire_limit),
    .retire_limit_next (retire_limit_next),
    .previous_base     (previous_base),
    .read_request      (late_read_request),
    .read_addr         (late_read_addr),
    .read_grant        (late_read_grant),
    .read_data         (side_data),
    .push_request      (late_request),
    .push_final        (late_final),
    .push_label        (late_label),
    .push_end          (late_end),
    .push_early        (late_push_early),
    .push_grant        (late_push),
    .active            (late_active),
    .early             (late_early),
    .read_seq          (late_seq),
    .idle              (late_idle)
  );

  // ==========================================================================
  // Line control
  // ==========================================================================
  // A line start waits until every operation of the ending line has left the
  // pipeline, because the line tag and parity change with it, and until the
  // late retires of the line two back are done. At the object level it also
  // waits for LINE_DONE of the line two back, whose EVALs give up labels to
  // the list that the start releases, and for LINE_DONE of the ending line
  // too while that list holds labels given up by merges, which the folds of
  // the ending line's children can still name, unless the list is held back
  // anyway for late retires.
  assign parity          = line_tag[0];
  assign line_before     = line_tag[1:0] - 2'd1;
  assign line_two_before = line_tag[1:0] - 2'd2;
  assign drain_wait      = !run_held && item_valid && item_type == ITEM_LINE_START;
  assign done_current    = done_any && !(LINE_BITS'(done_line - line_tag) >= LINE_BITS'(128));
  assign done_previous   = done_any && !(LINE_BITS'(done_line - line_tag + 1'b1) >= LINE_BITS'(128));

  assign merges_released = list_merged[!parity];

  always_comb begin
    line_start_allowed = 1'b1;
    if (OBJECT_LEVEL && restarted) begin
      line_start_allowed = done_previous && (done_current || !merges_released || late_active);
    end
  end

  // Late retires cross a line start only when the ending line was cut short
  // and left them. After a full line the start waits for the unit to catch
  // up, so that no list is held back then. The start then waits only for the
  // pipeline to drain, and the tree operations and the late retires of the
  // ending line hold back meanwhile.
  assign line_start_ready = drain_wait && line_start_allowed && !late_early && (!late_active || carried_over);

  // Labels absorbed on the line two back stay in use while late retires
  // still read that line's runs. Their list then joins the ending line's list
  // and is released a line later.
  assign release_hold = late_active && merges_released;

  assign line_start_now = line_start_ready
                       && (late_active || (!pending_progress && !pending_line_end))
                       && !redirect_valid
                       && op_count == 3'd0
                       && !issue_valid
                       && !read_valid
                       && !modify_valid
                       && !write_valid
                       && !compress_valid
                       && free_idle
                       && probe_idle
                       && prefetch_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tag  <= '1;
      started   <= 1'b0;
      restarted <= 1'b0;
      line_runs <= '0;
      done_any  <= 1'b0;
      done_line <= '0;
    end else begin
      if (line_start_now) begin
        line_tag  <= line_tag + 1'b1;
        started   <= 1'b1;
        restarted <= started;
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

  // ---- Run-buffer addressing ----
  // Lines follow each other around the 512 entries of the run buffer, each
  // starting where the line before ended. The entries from keep_seq on are
  // still needed: the previous line's, and the line two back's while late
  // retires read it or, at the object level, until LINE_DONE of the previous
  // line ends its folds' translations. Addresses are counted with a wrap bit,
  // so a current run is taken only while its entry lies less than 512 ahead
  // of keep_seq.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_base  <= '0;
      previous_base <= '0;
      back_base     <= '0;
    end else if (line_start_now) begin
      back_base     <= previous_base;
      previous_base <= current_base;
      current_base  <= take_seq;
    end
  end

  // The fold channel forms a translation's address from these.
  assign side_line  = line_tag;
  assign side_bases = {back_base[8:0], previous_base[8:0], current_base[8:0]};

  always_comb begin
    keep_seq = previous_base;
    if (OBJECT_LEVEL && restarted && !done_previous) begin
      keep_seq = back_base;
    end else if (!OBJECT_LEVEL && late_early) begin
      keep_seq = late_seq;
    end
  end

  // take_seq counts the runs taken since reset, so it addresses the entry of
  // the next run. The room check is registered for the count before and
  // after one more take, and keep_seq only moves on, so the check is never
  // too generous.
  assign room_now   = take_seq - keep_seq;
  assign room_after = room_now + 1'b1;
  assign room       = took_q ? room_after_q : room_now_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_now_q   <= 1'b0;
      room_after_q <= 1'b0;
      took_q       <= 1'b0;
      take_seq     <= '0;
    end else begin
      room_now_q   <= !room_now[9];
      room_after_q <= !room_after[9];
      took_q       <= match_go && (match_load || (match_done && !run_held));
      if (match_go && (match_load || (match_done && !run_held))) begin
        take_seq <= take_seq + 1'b1;
      end
    end
  end

  // ---- Late retires ----
  // The matcher leaves to the late retire unit the previous runs that remain
  // at the end of a line cut short. A single run left while the unit is idle
  // is retired at once, as it costs one slot. While the unit is active, the
  // matcher passes previous runs without a RETIRE and the unit retires them
  // behind it, up to the runs that no held current run can still join.
  assign take_over = !run_held && item_valid && item_type == ITEM_LINE_END && item_end[0]
                  && !prev_done && (late_active || !prev_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_over <= 1'b0;
    end else if (line_start_now) begin
      carried_over <= 1'b0;
    end else if (match_go && take_over) begin
      carried_over <= 1'b1;
    end
  end

  always_comb begin
    run_held_next = run_held;
    if (match_go && match_load) begin
      run_held_next = 1'b1;
    end else if (match_go && match_done) begin
      run_held_next = 1'b0;
    end
    retire_limit_next = retire_limit;
    if (line_start_now) begin
      retire_limit_next = '0;
    end else if (match_go && take_over) begin
      retire_limit_next = previous_runs;
    end else if (!run_held_next) begin
      retire_limit_next = previous_taken + 9'(prev_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_limit <= '0;
    end else begin
      retire_limit <= retire_limit_next;
    end
  end

  // No progress step goes down while the unit holds retires that it covers.
  assign progress_open = !late_active;

  // ==========================================================================
  // Matcher
  // ==========================================================================
  // One decision per cycle over the head item, the current run and the first
  // previous-line run. Each previous run is passed or joined, and each current
  // run ends with exactly one operation that carries its run-buffer write.
  assign view_start    = run_held ? held_start : item_start;
  assign view_end      = run_held ? held_end : item_end;
  assign end_plus      = run_held ? held_end_next : item_end_next;
  assign overlaps      = prev_valid && {1'b0, prev.run_start} <= end_plus;
  assign reaches       = prev_valid && {1'b0, prev.run_end} >= end_plus;
  assign after_clear   = after_valid && {1'b0, after_start} > end_plus;
  assign buffer_full   = line_runs == RUNS_MAX;

  always_comb begin
    unique case (item_type)
      ITEM_LINE_END: passable = prev_valid;
      ITEM_MARK:     passable = prev_valid && prev.run_end < item_end;
      default:       passable = prev_valid && !item_start_gap[X_BITS] && prev.run_end < item_start_gap[X_BITS-1:0];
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
    match_op.sum    = run_held ? held_sum : item_sum;
    match_op.peak   = run_held ? held_peak : item_peak;
    match_op.parent = run_held ? held_parent : item_parent;
    match_op.first  = !held_started || !run_held;
    match_op.carry  = run_held && held_carry;

    if (!run_held && !item_valid) begin
      match_stall = 1'b1;
    end else if (!run_held && item_type == ITEM_LINE_START) begin
      match_stall = 1'b1;
    end else if (take_over) begin
      // ---- Leave the remaining previous runs to the late retire unit ----
      match_pop_item     = 1'b1;
      match_set_progress = 1'b1;
      match_progress_x   = PROG_X_BITS'(LINE_PIXELS);
      match_set_line_end = 1'b1;
    end else if (!run_held && passable) begin
      // ---- Pass a previous run ----
      match_pop_prev = 1'b1;
      if (prev.labeled && !head_joined && !late_active) begin
        match_stall    = !retire_credit;
        match_push     = 1'b1;
        match_op.kind  = OP_RETIRE;
        match_op.label = prev_label;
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
      match_progress_x   = PROG_X_BITS'(item_start_gap[X_BITS-1:0]);
    end else if (!run_held && !room) begin
      match_stall = 1'b1;
    end else begin
      // ---- Match the current run ----
      if (!run_held) begin
        match_pop_item     = 1'b1;
        match_set_progress = item_start != '0;
        match_progress_x   = PROG_X_BITS'(item_start_gap[X_BITS-1:0]);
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
          match_op.label   = prev_label;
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

      // A NEW run carries its spare label in the label field, which it does
      // not read. With no label left it stays unlabeled.
      if (match_op.fresh && !match_stall) begin
        if (spare_valid) begin
          match_take_spare = 1'b1;
          match_op.label   = spare_label;
        end else if (labels_exhausted) begin
          match_exhausted = 1'b1;
          match_op.fresh  = 1'b0;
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
    match_op.progress   = pending_progress && progress_open;
    match_op.progress_x = pending_progress_x;
    match_op.line_end   = pending_line_end && progress_open;
  end

  // A progress step with no operation to ride on goes down as a null operation.
  assign null_push   = !match_push && (pending_progress || pending_line_end) && progress_open;

  // ---- Arbitration with the tree operations ----
  assign space      = op_count != 3'(OPS);
  // Runs keep priority, so a burst of folds never holds back the run stream.
  // Tree operations take the slots that the matcher leaves, at the latest in
  // the line blanking. A redirected FOLD goes ahead of the channel, and also
  // while a line start waits, because the line start waits for it.
  // An EVAL also waits while a FOLD is in the modify stage, where the FOLD
  // could be redirected behind it.
  // Late retires go ahead of the tree operations. A RETIRE among them needs a
  // close-queue place like the matcher's.
  assign late_blocked = !late_early && line_start_ready;
  assign late_push    = late_request && space && !(match_push && !match_stall) && !late_blocked
                     && (late_final || retire_credit);
  assign tree_push  = OBJECT_LEVEL && space && !(match_push && !match_stall) && !late_push
                   && (redirect_valid || (tree_valid && !line_start_ready
                                          && !(tree_op == OP_EVAL && modify_valid && is_fold)));
  assign tree_ready = tree_push && !redirect_valid;
  assign match_go   = !match_stall && (!match_push || (space && !tree_push));

  always_comb begin
    late_entry            = '0;
    late_entry.kind       = late_final ? OP_NULL : OP_RETIRE;
    late_entry.label      = late_label;
    late_entry.origin     = late_label;
    late_entry.labeled    = !late_final;
    late_entry.x          = late_end;
    late_entry.early      = late_push_early;
    late_entry.progress   = late_final;
    late_entry.progress_x = PROG_X_BITS'(LINE_PIXELS);
    late_entry.line_end   = late_final;
  end

  always_comb begin
    tree_entry             = '0;
    tree_entry.kind        = tree_op;
    tree_entry.label       = absorbed_hit ? held_label : tree_label_resolved;
    tree_entry.origin      = tree_label;
    tree_entry.sum         = RUN_SUM_BITS'(tree_area);
    tree_entry.peak        = tree_peak;
    tree_entry.parent      = tree_line;
    tree_entry.carry_defect = tree_carry_defect;
    tree_entry.carry_severe = tree_carry_severe;
    tree_entry.severe_area = tree_op == OP_FOLD_SEVERE ? tree_area : tree_severe_area;
    if (redirect_valid) begin
      tree_entry = redirect_op;
    end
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
    end else if (late_push) begin
      push    = 1'b1;
      push_op = late_entry;
    end else if (match_go && match_push) begin
      push    = 1'b1;
    end else if (space && null_push) begin
      push    = 1'b1;
      push_op = null_entry;
    end
  end

  assign item_pop     = (match_go && match_pop_item) || line_start_now;
  assign matcher_push = push && !tree_push && !late_push;
  assign prev_pop = match_go && match_pop_prev;

  // ---- Matcher state ----
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_held      <= 1'b0;
      held_start    <= '0;
      held_end      <= '0;
      held_end_next <= '0;
      held_sum      <= '0;
      held_peak     <= '0;
      held_parent   <= '0;
      held_started  <= 1'b0;
      held_rooted   <= 1'b0;
      held_carry    <= 1'b0;
      head_joined   <= 1'b0;
    end else begin
      if (line_start_now || (match_go && take_over)) begin
        head_joined <= 1'b0;
      end else if (match_go) begin
        if (match_pop_prev) begin
          head_joined <= 1'b0;
        end
        if (match_join_set) begin
          head_joined <= 1'b1;
        end
        if (match_load) begin
          run_held      <= 1'b1;
          held_start    <= item_start;
          held_end      <= item_end;
          held_end_next <= item_end_next;
          held_sum      <= item_sum;
          held_peak     <= item_peak;
          held_parent   <= item_parent;
          held_started  <= match_push;
          held_rooted   <= match_rooted;
          held_carry    <= match_carry_set;
        end else if (match_done) begin
          run_held <= 1'b0;
        end else if (run_held) begin
          held_started  <= held_started || match_push;
          held_rooted   <= match_rooted;
          held_carry    <= match_push ? 1'b0 : (held_carry || match_carry_set);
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
      // At a line start with late retires pending, the step of the line end
      // passes to the late retire unit.
      if ((matcher_push && progress_open) || line_start_now) begin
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
  // The free map links given-up labels through their records, so it writes
  // one link at a line start and reads links on port A in idle cycles.
  labeler_free_map u_free_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .idle           (free_idle),
    .release_lines  (release_q),
    .release_parity (parity),
    .release_hold   (hold_q),
    .merged         (list_merged),
    .splice_valid   (splice_valid),
    .splice_label   (splice_label),
    .splice_link    (splice_link),
    .give_up        (active && give_up),
    .give_up_label  (modify_label),
    .give_up_parity (give_up_parity),
    .give_up_merge  (merge),
    .give_up_recycle (give_up_recycle),
    .recycle_pending (recycle_pending),
    .give_up_link   (give_up_link),
    .fetch_request  (fetch_request),
    .fetch_label    (fetch_label),
    .fetch_grant    (fetch_go),
    .fetch_link     (captured[LINK_LSB +: LINK_BITS]),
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
  // A stale FOLD leaves the queue instead and waits in the redirect register
  // for a slot that the matcher leaves, so a burst of folds into merged
  // objects costs the run stream nothing.
  assign issue_from_queue = unissued != 3'd0;
  assign issue_bypass     = unissued == 3'd0 && push;
  assign issue_slot       = issue_from_queue ? issue_ptr : tail_ptr;
  assign issue_op         = issue_from_queue ? ops[issue_ptr] : push_op;
  assign issue_go         = (issue_from_queue || issue_bypass) && !replay && !read_hold;
  assign commit           = modify_valid && (!stale || redirect_take);
  assign replay           = modify_valid && stale && !redirect_take;

  // ---- Fold redirect ----
  // Operations reach the modify stage in queue order, so an EVAL already
  // queued would pass the redirected FOLD. The FOLD is then replayed as
  // before. Channel items wait while the register is full.
  assign redirect_take = OBJECT_LEVEL && modify_valid && stale && is_fold && !redirect_valid
                      && evals_queued == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_valid <= 1'b0;
      evals_queued   <= '0;
    end else begin
      if (redirect_take) begin
        redirect_valid <= 1'b1;
      end else if (tree_push) begin
        redirect_valid <= 1'b0;
      end
      evals_queued <= evals_queued + 3'(tree_push && tree_entry.kind == OP_EVAL) - 3'(commit && is_eval);
    end
  end

  clock_gate u_redirect_gate (
    .clk         (clk),
    .enable      (redirect_take),
    .test_enable (test_mode),
    .gated_clk   (redirect_clk)
  );

  always_ff @(posedge redirect_clk or negedge rst_n) begin
    if (!rst_n) begin
      redirect_defect <= 1'b0;
      redirect_pair   <= 1'b0;
      redirect_severe_area <= '0;
      redirect_label  <= '0;
      redirect_area   <= '0;
      redirect_peak   <= '0;
      redirect_line   <= '0;
      redirect_origin <= '0;
      redirect_hops   <= '0;
    end else begin
      redirect_defect <= adds_defect;
      redirect_pair   <= adds_defect && adds_severe;
      redirect_severe_area <= op.severe_area;
      redirect_label  <= operand.extra[EXTRA_BITS-1 -: LABEL_BITS];
      redirect_area   <= op.sum[AREA_BITS-1:0];
      redirect_peak   <= op.peak;
      redirect_line   <= op.parent;
      redirect_origin <= op.origin;
      redirect_hops   <= op.hops == 2'd3 ? 2'd3 : op.hops + 1'b1;
    end
  end

  always_comb begin
    redirect_op        = '0;
    redirect_op.kind   = redirect_defect ? OP_FOLD_DEFECT : OP_FOLD_SEVERE;
    redirect_op.label  = redirect_label;
    redirect_op.sum    = RUN_SUM_BITS'(redirect_area);
    redirect_op.severe_area = redirect_severe_area;
    redirect_op.carry_severe = redirect_pair;
    redirect_op.peak   = redirect_peak;
    redirect_op.parent = redirect_line;
    redirect_op.origin = redirect_origin;
    redirect_op.hops   = redirect_hops;
  end

  // ---- Labels merged into the held root ----
  // In a dense stretch a FOLD often names a label that the current line has
  // merged into the held root, long enough ago to have left the table below.
  // Such a FOLD is sent to the held root at once. The map is cleared whenever
  // the held root changes and at each line start, before any merged label can
  // be freed.
  assign absorbed_clear = line_start_now || held_drop || (held_load && (establish || fresh_ok));

  if (OBJECT_LEVEL) begin : g_absorbed
    logic [LABELS-1:0] absorbed;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        absorbed <= '0;
      end else if (absorbed_clear) begin
        absorbed <= '0;
      end else if (active && merge) begin
        absorbed[modify_label] <= 1'b1;
      end
    end

    assign absorbed_hit = held_valid && absorbed[tree_label]
                       && (tree_op == OP_FOLD_DEFECT || tree_op == OP_FOLD_SEVERE);

    // A previous-line run or RETIRE in the read stage whose label is
    // absorbed into the held root, before or by the operation ahead of it,
    // goes on as if it named the held root, and takes the held record in
    // place of a replay.
    assign read_absorbed = read_valid && (read_op.kind == OP_RUN || read_op.kind == OP_RETIRE) && read_op.labeled
                        && held_valid_after && !absorbed_clear
                        && (absorbed[read_label] || (active && merge && modify_label == read_label));
  end else begin : g_no_absorbed
    assign absorbed_hit  = 1'b0;
    assign read_absorbed = 1'b0;
  end

  // ---- Recent merges ----
  // A label in the run buffer goes stale when its region is merged later on
  // its own line or on the next, and each stale operation costs a replay.
  // The last merges are kept with the label that absorbed each, and a
  // previous run or a FOLD that names one of them is sent there at once.
  // An entry lives through the line after its merge, because the absorbed
  // label is freed only at the start of the line after that. A merge of a
  // label that entries point to moves them on to its root. A stale label
  // found in the modify stage is kept with its alias as well, but only to the
  // end of the line, because its merge may be a line older. The defect levels
  // carry no folds and keep no table.
  if (OBJECT_LEVEL) begin : g_recent
    logic [RECENT-1:0]         recent_valid;
    logic [RECENT-1:0]         recent_parity;
    logic [LABEL_BITS-1:0]     recent_from [RECENT];
    logic [LABEL_BITS-1:0]     recent_to [RECENT];
    logic [$clog2(RECENT)-1:0] recent_next;
    logic [RECENT-1:0]         prev_recent;
    logic [RECENT-1:0]         tree_recent;
    logic [LABEL_BITS-1:0]     prev_recent_label;
    logic [LABEL_BITS-1:0]     tree_recent_label;
    logic                      recent_learn;
    logic [LABEL_BITS-1:0]     recent_alias;
    logic                      recent_known;

    assign recent_learn = modify_valid && stale;
    assign recent_alias = operand.extra[EXTRA_BITS-1 -: LABEL_BITS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        recent_valid  <= '0;
        recent_parity <= '0;
        recent_next   <= '0;
        for (int i = 0; i < RECENT; i++) begin
          recent_from[i] <= '0;
          recent_to[i]   <= '0;
        end
      end else if (line_start_now) begin
        recent_valid <= recent_valid & (recent_parity ^ {RECENT{!parity}});
      end else if (active && merge) begin
        for (int i = 0; i < RECENT; i++) begin
          if (recent_to[i] == modify_label) begin
            recent_to[i] <= held_label;
          end
        end
        recent_valid[recent_next]  <= 1'b1;
        recent_parity[recent_next] <= parity;
        recent_from[recent_next]   <= modify_label;
        recent_to[recent_next]     <= held_label;
        recent_next                <= recent_next + 1'b1;
      end else if (recent_learn && !recent_known) begin
        for (int i = 0; i < RECENT; i++) begin
          if (recent_to[i] == modify_label) begin
            recent_to[i] <= recent_alias;
          end
        end
        recent_valid[recent_next]  <= 1'b1;
        recent_parity[recent_next] <= !parity;
        recent_from[recent_next]   <= modify_label;
        recent_to[recent_next]     <= recent_alias;
        recent_next                <= recent_next + 1'b1;
      end
    end

    // A label is absorbed at most once before it is freed, and a stale label
    // is kept only when no entry holds it, so at most one entry matches and the
    // select is an AND-OR.
    always_comb begin
      recent_known = 1'b0;
      for (int i = 0; i < RECENT; i++) begin
        recent_known = recent_known || (recent_valid[i] && recent_from[i] == modify_label);
      end
    end

    always_comb begin
      prev_recent       = '0;
      tree_recent       = '0;
      prev_recent_label = '0;
      tree_recent_label = '0;
      for (int i = 0; i < RECENT; i++) begin
        prev_recent[i]    = recent_valid[i] && recent_from[i] == prev.label;
        tree_recent[i]    = recent_valid[i] && recent_from[i] == tree_label;
        prev_recent_label = prev_recent_label | ({LABEL_BITS{prev_recent[i]}} & recent_to[i]);
        tree_recent_label = tree_recent_label | ({LABEL_BITS{tree_recent[i]}} & recent_to[i]);
      end
    end

    assign prev_label          = prev_recent != '0 ? prev_recent_label : prev.label;
    assign tree_label_resolved = tree_recent != '0 && (tree_op == OP_FOLD_DEFECT || tree_op == OP_FOLD_SEVERE)
                               ? tree_recent_label : tree_label;
  end else begin : g_no_recent
    assign prev_label          = prev.label;
    assign tree_label_resolved = tree_label;
  end

  // ---- Absorbed labels and probes ----
  // A previous-line run whose label was absorbed more than a few merges ago
  // would be found stale in the modify stage and replayed with the younger
  // operations behind it. The object level marks every absorbed label until
  // it opens a region again, and the prefetch queue probes the alias of a
  // marked label on node table port A in a cycle without a pipeline read,
  // ahead of the run's turn in the matcher. A merge moves the queued runs of
  // the absorbed label on to the held root, so a resolved label stays a root.
  // A probe and a merge never share a cycle, because both read port A two
  // cycles before.
  if (OBJECT_LEVEL) begin : g_probe
    logic [LABELS-1:0]     absorbed_mark;
    logic [LABEL_BITS-1:0] probe_alias;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        absorbed_mark <= '0;
      end else if (active && merge) begin
        absorbed_mark[modify_label] <= 1'b1;
      end else if (active && fresh_ok) begin
        absorbed_mark[modify_label] <= 1'b0;
      end
    end

    // Probes may go in consecutive cycles, so the label follows its read
    // through both stages.
    logic [LABEL_BITS-1:0] probe_sent;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        probe_access <= 1'b0;
        probe_result <= 1'b0;
        probe_sent   <= '0;
        probe_asked  <= '0;
      end else begin
        probe_access <= probe_go;
        probe_result <= probe_access;
        if (probe_go) begin
          probe_sent <= probe_label;
        end
        if (probe_access) begin
          probe_asked <= probe_sent;
        end
      end
    end

    assign probe_alias    = captured.extra[EXTRA_BITS-1 -: LABEL_BITS];
    assign captured_stale = absorbed_mark[side_data[29:22]];
    assign probe_idle     = !probe_access && !probe_result;
    assign relabel_valid  = (active && merge) || probe_result;
    assign relabel_from   = probe_result ? probe_asked : modify_label;
    assign relabel_to     = probe_result ? (captured.root ? probe_asked : probe_alias) : held_label;
    assign relabel_stale  = probe_result && !captured.root && absorbed_mark[probe_alias];

    always_ff @(posedge clk) begin
      assert (!(active && merge && probe_result));
    end
  end else begin : g_no_probe
    assign captured_stale = 1'b0;
    assign probe_access   = 1'b0;
    assign probe_result   = 1'b0;
    assign probe_asked    = '0;
    assign probe_idle     = 1'b1;
    assign relabel_valid  = 1'b0;
    assign relabel_from   = '0;
    assign relabel_to     = '0;
    assign relabel_stale  = 1'b0;
  end

  // ---- Close credit ----
  // A labeled RETIRE takes a close-queue place when it is pushed, and gives it
  // back at commit unless it closed. A RETIRE that waited in the queue for a
  // place would block the FOLDs and EVALs that free the close queue.
  assign retire_push   = (match_go && match_push && match_op.kind == OP_RETIRE) || (late_push && !late_final);
  assign retire_commit = active && is_retire;
  assign retire_credit = 3'(close_used) + 3'(retires_pending) < 3'(CLOSE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retires_pending <= '0;
    end else begin
      retires_pending <= retires_pending + 2'(retire_push) - 2'(retire_commit);
    end
  end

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

  // Each entry has its own clock gate, opened while it is the free entry at
  // the tail or for the label rewrite of a replay. The free entry takes the
  // offered operation in every cycle, and one that is not pushed is never
  // read, so the late push decision stays off the gate enable.
  for (genvar i = 0; i < OPS; i++) begin : g_op_entry
    logic entry_clk;
    logic entry_free;
    logic entry_replay;

    assign entry_free   = space && tail_ptr == 2'(i);
    assign entry_replay = replay && modify_slot == 2'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_free || entry_replay),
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
  // A read that would meet the write of the same address in the same cycle
  // waits one cycle in issue, so the write stage and the history register are
  // the only older copies that the modify stage has to forward.
  assign read_request = issue_valid && issue_read;
  assign read_collide = read_request && write_valid && write_label == issue_label;
  assign read_hold    = read_collide && !replay;
  assign read_op      = ops[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_stage_slot <= '0;
      issue_label      <= '0;
      issue_read       <= 1'b0;
      read_valid       <= 1'b0;
      read_slot        <= '0;
      read_label       <= '0;
      modify_valid     <= 1'b0;
      modify_slot      <= '0;
      modify_label     <= '0;
      forward_write    <= 1'b0;
      forward_last     <= 1'b0;
      forward_held     <= 1'b0;
      root_from_write  <= 1'b0;
      root_from_last   <= 1'b0;
    end else begin
      if (replay) begin
        issue_valid      <= 1'b1;
        issue_stage_slot <= modify_slot;
        issue_label      <= operand.extra[EXTRA_BITS-1 -: LABEL_BITS];
        issue_read       <= 1'b1;
      end else if (!read_hold) begin
        issue_valid      <= issue_go;
        issue_stage_slot <= issue_slot;
        issue_label      <= issue_op.label;
        issue_read       <= needs_read(issue_op.kind, issue_op.labeled);
      end
      read_valid    <= issue_valid && !replay && !read_hold;
      read_slot     <= issue_stage_slot;
      read_label    <= issue_label;
      modify_valid  <= read_valid && !replay;
      modify_slot   <= read_slot;
      modify_label  <= read_absorbed ? held_label_after : read_label;

      // Forwarding selects for the modify stage, youngest write first
      forward_write <= store && store_label == read_label;
      forward_last  <= write_valid && write_label == read_label;
      forward_held  <= held_valid_after && (held_label_after == read_label || read_absorbed);

      // The same selects for the root bit alone, kept apart from the wide
      // record multiplexers, so that the stale check starts early.
      root_from_write <= store && store_label == read_label && needs_read(read_op.kind, read_op.labeled);
      root_from_last  <= write_valid && write_label == read_label && needs_read(read_op.kind, read_op.labeled);
    end
  end

  function automatic logic needs_read(logic [2:0] kind, logic labeled);
    return labeled || kind == OP_FOLD_DEFECT || kind == OP_FOLD_SEVERE || kind == OP_EVAL;
  endfunction

  // ---- Operation decode ----
  // The modify stage's controls are decoded from the queue entry one stage
  // early and registered, to keep the slot multiplexer off its adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_run         <= 1'b0;
      is_retire      <= 1'b0;
      is_fold        <= 1'b0;
      adds_defect    <= 1'b0;
      adds_severe    <= 1'b0;
      is_carrier     <= 1'b0;
      is_eval        <= 1'b0;
      needs_root     <= 1'b0;
      run_labeled    <= 1'b0;
      op_first       <= 1'b0;
      op_carry       <= 1'b0;
      op_last        <= 1'b0;
      carry_in       <= 1'b0;
      fresh_ok       <= 1'b0;
      run_length     <= '0;
    end else begin
      is_run         <= read_op.kind == OP_RUN;
      is_retire      <= read_op.kind == OP_RETIRE;
      is_fold        <= read_op.kind == OP_FOLD_DEFECT || read_op.kind == OP_FOLD_SEVERE;
      adds_defect    <= read_op.kind == OP_FOLD_DEFECT || (read_op.kind == OP_EVAL && read_op.carry_defect);
      adds_severe    <= read_op.kind == OP_FOLD_SEVERE
                     || ((read_op.kind == OP_EVAL || read_op.kind == OP_FOLD_DEFECT) && read_op.carry_severe);
      is_carrier     <= read_op.kind == OP_EVAL && (read_op.carry_defect || read_op.carry_severe);
      is_eval        <= read_op.kind == OP_EVAL;
      needs_root     <= needs_read(read_op.kind, read_op.labeled);
      run_labeled    <= read_op.kind == OP_RUN && read_op.labeled;
      op_first       <= read_op.first;
      op_carry       <= read_op.carry;
      op_last        <= read_op.kind == OP_RUN && read_op.last;
      carry_in       <= read_op.kind == OP_RUN && read_op.first && read_op.carry;
      fresh_ok       <= read_op.kind == OP_RUN && read_op.last && read_op.fresh;
      run_length     <= {1'b0, read_op.y} - {1'b0, read_op.x} + 1'b1;
    end
  end

  // ---- Late child closes ----
  // A child level's late RETIRE may push its closed label onto the free
  // stack from the modify stage, so no link read may be on its way while such
  // an operation is in issue, read or modify. The flags are kept per stage and
  // may stay high a cycle too long, which only delays a link read.
  // Exhaustion waits until the late retires and their operations are done.
  if (!OBJECT_LEVEL) begin : g_late_closes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_late  <= 1'b0;
        read_late   <= 1'b0;
        modify_late <= 1'b0;
        late_tail   <= 1'b0;
      end else begin
        if (replay) begin
          issue_late <= op.early;
        end else if (!read_hold) begin
          issue_late <= issue_go && issue_op.early;
        end
        read_late   <= issue_late;
        modify_late <= read_late;
        late_tail   <= late_active || (late_tail && (op_count != 3'd0 || issue_valid || read_valid || modify_valid));
      end
    end

    assign recycle_pending = late_active || late_tail;
  end else begin : g_no_late_closes
    assign issue_late      = 1'b0;
    assign read_late       = 1'b0;
    assign modify_late     = 1'b0;
    assign late_tail       = 1'b0;
    assign recycle_pending = 1'b0;
  end

  // ---- Node table port A ----
  // The free map reads the link of its top only in a cycle without a
  // pipeline read, and not while a line start waits, so that no link read is
  // in flight when the line start splices a list onto the stack. The grant
  // depends on registers only, because it steers both macro ports.
  // A link read also waits for a port B write of its own label. A free label
  // is written only after a stream queue has overflowed, and the macros allow
  // no read and write of one address in one cycle.
  assign fetch_meets_write = write_valid && write_label == fetch_label;
  assign fetch_go          = fetch_request && !read_request && !drain_wait && !fetch_meets_write
                          && !(issue_late || read_late || modify_late);
  assign probe_go          = probe_request && !read_request && !fetch_go
                          && !(write_valid && write_label == probe_label);
  assign node_read_enable  = (read_request && !read_collide) || fetch_go || probe_go;
  assign node_read_addr    = fetch_go ? fetch_label : (probe_go ? probe_label : issue_label);

  // ---- Record registers on a gated clock ----
  assign data_enable = read_valid || modify_valid || write_valid || fetch_access || probe_access || splice_valid;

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
      held_data  <= '0;
    end else begin
      captured   <= node_read_data;
      write_data <= store_data;
      last_data  <= write_data;
      if (held_load) begin
        held_data <= held_next;
      end
      if (splice_valid) begin
        write_data[LINK_LSB +: LINK_BITS] <= splice_link;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_kind   <= WRITE_FULL;
      write_label  <= '0;
      held_valid   <= 1'b0;
      held_label   <= '0;
      root_valid   <= 1'b0;
      fetch_access <= 1'b0;
    end else begin
      write_valid  <= store || splice_valid;
      write_kind   <= splice_valid ? WRITE_LINK : store_kind;
      write_label  <= splice_valid ? splice_label : store_label;
      fetch_access <= fetch_go;
      if (held_load) begin
        held_valid <= 1'b1;
        held_label <= held_label_next;
      end else if (held_drop) begin
        held_valid <= 1'b0;
      end
      if (commit && is_run) begin
        root_valid <= !op_last && (root_known || establish);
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
      unique case (write_kind)
        WRITE_FULL: begin
          node_write_enable = 3'b111;
        end
        WRITE_ALIAS: begin
          node_write_enable = 3'b100;
          node_write_mask   = ALIAS_MASK | LINK_MASK;
        end
        default: begin
          node_write_enable = 3'b100;
          node_write_mask   = LINK_MASK;
        end
      endcase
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
      if (active && needs_root && op.hops >= 2'd2 && !compress_valid) begin
        compress_valid <= 1'b1;
        compress_label <= op.origin;
        compress_root  <= modify_label;
      end
    end
  end

  // ==========================================================================
  // Modify stage
  // ==========================================================================
  assign op      = ops[modify_slot];
  assign operand = forward_write ? write_data : (forward_last ? last_data : captured);

  // The held-record match is formed a cycle early against the held label that
  // the operation ahead leaves behind, to keep the compare out of this stage.
  assign held_valid_after = held_load || (held_valid && !held_drop);
  assign held_label_after = held_load ? held_label_next : held_label;
  assign held_hit         = forward_held;
  assign record = held_hit ? held_data : operand;
  assign operand_root = root_from_write ? write_data.root : (root_from_last ? last_data.root : captured.root);
  assign stale        = needs_root && !held_hit && !operand_root;
  assign active = modify_valid && !stale;

  // ---- Run operations ----
  assign root_known = op_first ? op_carry : root_valid;
  assign establish  = run_labeled && !root_known;
  assign merge      = run_labeled && root_known && !held_hit;
  assign contribute = carry_in || establish || fresh_ok;
  assign evict      = held_valid && ((establish && !held_hit) || fresh_ok);

  // ---- Close check ----
  // A region closes at the RETIRE of its rightmost run on its last line, so
  // the line last seen must be the passed run's own line. It is kept in two
  // bits, because a late RETIRE of the line two back can meet a region that
  // a current run has already extended.
  assign closes  = is_retire && {record[SEEN_HIGH], record.seen} == (op.early ? line_two_before : line_before)
                && record.reach == op.x;
  assign prove_x = op.x == X_LAST ? X_LAST : op.x + 1'b1;

  // ---- Record update ----
  always_comb begin
    empty_record       = '0;
    empty_record.root  = 1'b1;
    empty_record.x_min = X_LAST;
  end

  // A run adds to the held root once its root is known. Every other
  // operation starts from the record it read, so for RETIRE and EVAL the
  // update leaves that record as it was.
  always_comb begin
    base  = record;
    other = '0;
    if (fresh_ok) begin
      base = empty_record;
    end else if (is_run && root_known) begin
      base = held_data;
    end
    if (merge) begin
      other = operand;
    end
  end

  assign contribution  = contribute ? run_length : '0;
  assign area_with_all = {2'b00, base.area} + (AREA_BITS+2)'(contribution) + {2'b00, other.area};
  assign min_other     = merge ? other.x_min : X_LAST;
  assign max_other     = merge ? other.x_max : '0;
  assign min_run       = contribute ? op.x : X_LAST;
  assign max_run       = contribute ? op.y : '0;

  // Extent of three sources, with the comparisons side by side
  assign run_below_base   = min_run < base.x_min;
  assign run_below_other  = min_run < min_other;
  assign other_below_base = min_other < base.x_min;
  assign run_above_base   = max_run > base.x_max;
  assign run_above_other  = max_run > max_other;
  assign other_above_base = max_other > base.x_max;

  always_comb begin
    if (run_below_base && run_below_other) begin
      extent_min = min_run;
    end else if (other_below_base) begin
      extent_min = min_other;
    end else begin
      extent_min = base.x_min;
    end
    if (run_above_base && run_above_other) begin
      extent_max = max_run;
    end else if (other_above_base) begin
      extent_max = max_other;
    end else begin
      extent_max = base.x_max;
    end
  end

  always_comb begin
    updated       = base;
    updated.root  = 1'b1;
    updated.area  = area_with_all[AREA_BITS+1:AREA_BITS] != 2'b00 ? '1 : area_with_all[AREA_BITS-1:0];
    updated.x_min = extent_min;
    updated.x_max = extent_max;
    updated.extra = extra_next;
    updated[SEEN_HIGH] = base[SEEN_HIGH];
    if (contribute) begin
      updated.reach      = op.y;
      updated.seen       = parity;
      updated[SEEN_HIGH] = line_tag[1];
    end
  end

  assign op_saturated = area_with_all[AREA_BITS+1:AREA_BITS] != 2'b00 || payload_saturated;

  // ---- Level payload ----
  if (OBJECT_LEVEL) begin : g_object
    object_payload u_payload (
      .base             (base.extra),
      .other            (other.extra),
      .merge            (merge),
      .fold_defect      (adds_defect),
      .fold_severe      (adds_severe),
      .fold_defect_area (op.sum[AREA_BITS-1:0]),
      .fold_severe_area (op.severe_area),
      .fold_peak        (op.peak),
      .result           (extra_next),
      .saturated_defect (defect_saturated),
      .saturated_severe (severe_saturated),
      .view             (extra_next),
      .view_defect_area (view_defect_area),
      .view_severe_area (view_severe_area),
      .view_count       (view_count),
      .view_peak        (view_child_peak)
    );
    assign payload_saturated = defect_saturated || severe_saturated;
    assign view_sum    = '0;
    assign view_peak   = '0;
    assign view_parent = '0;
  end else begin : g_defect
    defect_payload u_payload (
      .base       (base.extra),
      .other      (other.extra),
      .merge      (merge),
      .contribute (contribute),
      .run_sum    (op.sum),
      .run_peak   (op.peak),
      .run_parent (op.parent),
      .result     (extra_next),
      .saturated  (payload_saturated),
      .view       (record.extra),
      .view_sum   (view_sum),
      .view_peak  (view_peak),
      .view_parent(view_parent)
    );
    assign defect_saturated = 1'b0;
    assign severe_saturated = 1'b0;
    assign view_defect_area = '0;
    assign view_severe_area = '0;
    assign view_count       = '0;
    assign view_child_peak  = '0;
  end

  // ---- Held record, node write and label release ----
  // A label is given up onto the free map's list of its line with a link
  // write: an absorbed node at its merge, a defect region at its close, and an
  // object at its EVAL, because the EVAL still reads the closed record.
  always_comb begin
    held_load       = 1'b0;
    held_drop       = 1'b0;
    held_next       = updated;
    held_label_next = held_label;
    store           = 1'b0;
    store_kind      = WRITE_FULL;
    store_label     = modify_label;
    store_data      = evict ? held_data : updated;
    give_up         = 1'b0;
    give_up_parity  = parity ^ op.early;
    give_up_recycle = 1'b0;

    if (active && is_run) begin
      if (establish || merge || carry_in || fresh_ok) begin
        held_load = 1'b1;
      end
      if (establish || fresh_ok) begin
        held_label_next = modify_label;
      end
      if (evict) begin
        store       = 1'b1;
        store_label = held_label;
      end
      // Only root, alias and link reach the absorbed node, and an operation
      // that forwards this write looks at no other field.
      if (merge) begin
        store           = 1'b1;
        store_kind      = WRITE_ALIAS;
        store_data.root = 1'b0;
        store_data.extra[EXTRA_BITS-1 -: LABEL_BITS] = held_label;
        store_data[LINK_LSB +: LINK_BITS] = give_up_link;
        give_up         = 1'b1;
      end
    end

    // A closed region leaves the held register, so that no later eviction
    // can write its record over the links of the free map.
    if (active && closes) begin
      store     = 1'b1;
      held_drop = held_hit;
      if (OBJECT_LEVEL) begin
        // The proving x is kept in the reach field for the EVAL read.
        store_data.reach = prove_x;
      end else begin
        // No entry names a closed child region after its last run has
        // passed, so its label joins the list that the next line start frees.
        store_kind      = WRITE_LINK;
        store_data[LINK_LSB +: LINK_BITS] = give_up_link;
        give_up         = 1'b1;
        give_up_parity  = !parity;
        give_up_recycle = op.early;
      end
    end

    if (active && is_fold) begin
      if (held_hit) begin
        held_load = 1'b1;
      end else begin
        store = 1'b1;
      end
    end

    if (active && is_eval) begin
      store          = 1'b1;
      store_kind     = WRITE_LINK;
      store_data[LINK_LSB +: LINK_BITS] = give_up_link;
      give_up        = 1'b1;
      give_up_parity = op.parent[0];
    end
  end

  // ---- Run buffer write ----
  assign rooted_after = root_known || establish || fresh_ok;
  assign label_after  = fresh_ok || establish ? modify_label : held_label;

  // Current runs reach this stage in order, and each line starts where the
  // one before ended, so a count of the runs written gives the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (active && is_run && op_last) begin
      write_address <= write_address + 1'b1;
    end
  end

  assign run_written = active && is_run && op_last;

  // ---- Rewrites of this line's runs ----
  // A merge often absorbs the label of a run that this line wrote a few runs
  // before (the left leg of an arch). The last runs written are kept with
  // their label, and those of a label that a merge absorbs are written again
  // with the root, label bits only, in cycles when port B writes no run. The
  // next line then reads the root and needs no probe, and a FOLD into that
  // run reads it in its translation. A rewrite still waiting at a line start
  // is dropped.
  if (OBJECT_LEVEL) begin : g_rewrite
    localparam int KEPT = 4;

    logic [KEPT-1:0]         kept_valid;
    logic [KEPT-1:0]         kept_dirty;
    logic [8:0]              kept_addr [KEPT];
    logic [LABEL_BITS-1:0]   kept_label [KEPT];
    logic [KEPT-1:0]         kept_valid_next;
    logic [KEPT-1:0]         kept_dirty_next;
    logic [8:0]              kept_addr_next [KEPT];
    logic [LABEL_BITS-1:0]   kept_label_next [KEPT];
    logic [$clog2(KEPT)-1:0] pick;

    always_comb begin
      pick = '0;
      for (int i = KEPT - 1; i >= 0; i--) begin
        if (kept_dirty[i]) begin
          pick = $clog2(KEPT)'(i);
        end
      end
    end

    assign rewrite_now   = kept_dirty != '0 && !run_written && !line_start_now;
    assign rewrite_addr  = kept_addr[pick];
    assign rewrite_label = kept_label[pick];

    always_comb begin
      kept_valid_next = kept_valid;
      kept_dirty_next = kept_dirty;
      kept_addr_next  = kept_addr;
      kept_label_next = kept_label;
      if (rewrite_now) begin
        kept_dirty_next[pick] = 1'b0;
      end
      if (active && merge) begin
        for (int i = 0; i < KEPT; i++) begin
          if (kept_valid[i] && kept_label[i] == modify_label) begin
            kept_label_next[i] = held_label;
            kept_dirty_next[i] = 1'b1;
          end
        end
      end
      if (run_written) begin
        for (int i = KEPT - 1; i > 0; i--) begin
          kept_valid_next[i] = kept_valid_next[i-1];
          kept_dirty_next[i] = kept_dirty_next[i-1];
          kept_addr_next[i]  = kept_addr_next[i-1];
          kept_label_next[i] = kept_label_next[i-1];
        end
        kept_valid_next[0] = rooted_after;
        kept_dirty_next[0] = 1'b0;
        kept_addr_next[0]  = write_address;
        kept_label_next[0] = label_after;
      end
      if (line_start_now) begin
        kept_valid_next = '0;
        kept_dirty_next = '0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_valid <= '0;
        kept_dirty <= '0;
        for (int i = 0; i < KEPT; i++) begin
          kept_addr[i]  <= '0;
          kept_label[i] <= '0;
        end
      end else begin
        kept_valid <= kept_valid_next;
        kept_dirty <= kept_dirty_next;
        kept_addr  <= kept_addr_next;
        kept_label <= kept_label_next;
      end
    end
  end else begin : g_no_rewrite
    assign rewrite_now   = 1'b0;
    assign rewrite_addr  = '0;
    assign rewrite_label = '0;
  end

  localparam logic [31:0] LABEL_FIELD = 32'h7FC0_0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_enable <= 1'b0;
      buffer_write_addr   <= '0;
      buffer_write_data   <= '0;
      buffer_write_mask   <= '1;
      rewrite_busy        <= 1'b0;
    end else begin
      buffer_write_enable <= run_written || rewrite_now;
      buffer_write_addr   <= rewrite_now ? rewrite_addr : write_address;
      buffer_write_data   <= rewrite_now ? {2'b01, rewrite_label, 22'd0}
                                         : {1'b0, rooted_after, rooted_after ? label_after : 8'd0, op.y, op.x};
      buffer_write_mask   <= rewrite_now ? LABEL_FIELD : '1;
      rewrite_busy        <= rewrite_now;
    end
  end

  // ==========================================================================
  // Closes, progress, records and status
  // ==========================================================================
  assign close_push = active && closes;

  labeler_close_queue #(.DEPTH(CLOSE_DEPTH), .LATE_STEP(OBJECT_LEVEL)) u_close_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .push            (close_push),
    .push_label      (modify_label),
    .push_line       (line_tag - LINE_BITS'(op.early)),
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
      finished_line <= line_tag - LINE_BITS'(op.early);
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
  // The overflow flags and the operation's kind are registered first, and the
  // counts are decided a cycle later, off the adder paths of this stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_run       <= 1'b0;
      counted_last      <= 1'b0;
      counted_fold      <= 1'b0;
      counted_saturated <= 1'b0;
      counted_defect_saturated <= 1'b0;
      counted_severe_saturated <= 1'b0;
      counted_open      <= 1'b0;
      counted_end       <= 1'b0;
    end else begin
      counted_run       <= active && is_run;
      counted_last      <= op_last;
      counted_fold      <= active && (is_fold || is_carrier);
      counted_saturated <= op_saturated;
      counted_defect_saturated <= defect_saturated;
      counted_severe_saturated <= severe_saturated;
      counted_open      <= active && fresh_ok;
      counted_end       <= active && (closes || merge);
    end
  end

  // A current run and every merge it makes are one record update, so a
  // saturation seen by any of its operations counts once, at its last one.
  // Each FOLD is an update of its own, also when an EVAL carries it, so an
  // EVAL with two folds can count twice. The second count leaves a cycle
  // later.
  assign saturation  = counted_run && counted_last && (run_saturation || counted_saturated);
  assign saturations = 2'(saturation)
                     + 2'(counted_fold && counted_defect_saturated)
                     + 2'(counted_fold && counted_severe_saturated);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturations_owed <= '0;
    end else begin
      saturations_owed <= saturations_owed + 3'(saturations)
                        - 3'(saturations != 2'd0 || saturations_owed != 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_saturation <= 1'b0;
    end else if (counted_run) begin
      run_saturation <= !counted_last && (run_saturation || counted_saturated);
    end
  end

  // ---- Open regions ----
  // A NEW run opens a region, and a close or an absorbing merge ends one.
  // Only the object level reads the count, so the defect levels drop it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_open <= '0;
    end else begin
      stat_open <= stat_open + (LABEL_BITS+1)'(counted_open) - (LABEL_BITS+1)'(counted_end);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
      hold_q    <= 1'b0;
    end else begin
      release_q <= line_start_now;
      hold_q    <= release_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_saturated       <= 1'b0;
      stat_run_dropped     <= 1'b0;
      stat_label_exhausted <= 1'b0;
      idle                 <= 1'b0;
    end else begin
      stat_saturated       <= saturations != 2'd0 || saturations_owed != 3'd0;
      stat_run_dropped     <= match_go && match_drop;
      stat_label_exhausted <= match_go && match_exhausted;
      idle                 <= items_empty
                           && !run_held
                           && !redirect_valid
                           && op_count == 3'd0
                           && !issue_valid
                           && !read_valid
                           && !modify_valid
                           && !write_valid
                           && !compress_valid
                           && !pending_progress
                           && !pending_line_end
                           && prefetch_idle
                           && probe_idle
                           && late_idle
                           && closes_empty
                           && free_idle
                           && !fetch_request
                           && !counted_run
                           && !counted_fold
                           && saturations_owed == 3'd0
                           && !counted_open
                           && !counted_end;
    end
  end

endmodule

// ============================================================================
// Late retire unit: previous-line retires carried beside the next line
// ============================================================================
module labeler_late_retire
  import labeler_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---- Line control --------------------------------------------------------------
  input  logic                  line_start,
  input  logic                  take_over,
  input  logic [8:0]            retire_limit,
  input  logic [8:0]            retire_limit_next,
  input  logic [9:0]            previous_base,

  // ---- Run buffer port A ---------------------------------------------------------
  output logic                  read_request,
  output logic [8:0]            read_addr,
  input  logic                  read_grant,
  input  logic [31:0]           read_data,

  // ---- Operations towards the core -------------------------------------------------
  output logic                  push_request,
  output logic                  push_final,
  output logic [LABEL_BITS-1:0] push_label,
  output logic [X_BITS-1:0]     push_end,
  output logic                  push_early,
  input  logic                  push_grant,

  // ---- State -----------------------------------------------------------------------
  output logic                  active,
  output logic                  early,
  output logic [9:0]            read_seq,
  output logic                  idle
);

  // ==========================================================================
  // Work
  // ==========================================================================
  // The unit retires the runs of one line in index order, from next_index up
  // to a limit. On the previous line the limit is the count of runs that the
  // matcher has finished with, and on the line two back, after a line start,
  // it is that line's run count. Entries of the line two back are retired
  // first, then its final progress step goes down, and the unit goes on with
  // the previous line from index 0, since every run the matcher passed while
  // the unit was active was left to it.
  localparam int SLOTS = 2;

  logic [8:0]        next_index;
  logic [8:0]        end_index;
  logic [8:0]        limit;
  logic              final_pending;
  logic              access_q;
  logic              capture_q;
  logic [1:0]        held;
  logic [1:0]        in_flight;
  run_entry_t        slots [SLOTS];
  run_entry_t        incoming;
  logic              store;
  logic              pop;
  logic              reads_done;
  logic              drained;

  assign limit        = early ? end_index : retire_limit;
  assign in_flight    = 2'(access_q) + 2'(capture_q);
  assign read_request = active && next_index != limit && 2'(held) + in_flight < 2'(SLOTS);
  assign read_addr    = read_seq[8:0];
  assign reads_done   = next_index == limit && in_flight == 2'd0;
  assign drained      = reads_done && held == 2'd0;

  // ---- Captured entries ----
  // Only labeled runs are kept, because an unlabeled run has no region to
  // retire.
  assign incoming = read_data;
  assign store    = capture_q && incoming.labeled;
  assign pop      = push_grant && !push_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slots[i] <= '0;
      end
    end else begin
      held <= held + 2'(store) - 2'(pop);
      if (pop) begin
        slots[0] <= slots[1];
      end
      if (store) begin
        slots[1'(held - 2'(pop))] <= incoming;
      end
    end
  end

  // ---- Hand-over ----
  assign push_request = active && (held != 2'd0 || (early && final_pending && drained));
  assign push_final   = held == 2'd0;
  assign push_label   = slots[0].label;
  assign push_end     = slots[0].run_end;
  assign push_early   = early;

  // ---- Position ----
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      early         <= 1'b0;
      final_pending <= 1'b0;
      next_index    <= '0;
      end_index     <= '0;
      read_seq      <= '0;
      access_q      <= 1'b0;
      capture_q     <= 1'b0;
    end else begin
      access_q  <= read_grant;
      capture_q <= access_q;

      if (read_grant) begin
        next_index <= next_index + 1'b1;
        read_seq   <= read_seq + 1'b1;
      end

      if (line_start && active) begin
        early         <= 1'b1;
        final_pending <= 1'b1;
        end_index     <= retire_limit;
      end else if (early && push_grant && push_final) begin
        early         <= 1'b0;
        final_pending <= 1'b0;
        next_index    <= '0;
        read_seq      <= previous_base;
      end else if (take_over && !active) begin
        active     <= 1'b1;
        next_index <= retire_limit;
        read_seq   <= previous_base + 10'(retire_limit);
      end else if (active && !early && drained && next_index == retire_limit_next && !line_start) begin
        active <= 1'b0;
      end
    end
  end

  assign idle = !active && in_flight == 2'd0;

endmodule

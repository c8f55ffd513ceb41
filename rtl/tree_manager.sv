// ============================================================================
// tree_manager.sv : ordered folds, evaluations and line releases
// ============================================================================
module tree_manager
  import labeler_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // ---- Defect partition closes and progress --------------------------------
  input  logic                   defect_close_valid,
  output logic                   defect_close_ready,
  input  logic [LINE_BITS-1:0]   defect_close_line,
  input  logic [X_BITS-1:0]      defect_close_x,
  input  logic [LABEL_BITS-1:0]  defect_close_parent,
  input  logic [AREA_BITS-1:0]   defect_close_area,
  input  logic [PEAK_BITS-1:0]   defect_close_peak,
  input  logic [LINE_BITS-1:0]   defect_prog_line,
  input  logic [PROG_X_BITS-1:0] defect_prog_x,

  // ---- Severe partition closes and progress --------------------------------
  input  logic                   severe_close_valid,
  output logic                   severe_close_ready,
  input  logic [LINE_BITS-1:0]   severe_close_line,
  input  logic [X_BITS-1:0]      severe_close_x,
  input  logic [LABEL_BITS-1:0]  severe_close_parent,
  input  logic [AREA_BITS-1:0]   severe_close_area,
  input  logic [PEAK_BITS-1:0]   severe_close_peak,
  input  logic [LINE_BITS-1:0]   severe_prog_line,
  input  logic [PROG_X_BITS-1:0] severe_prog_x,

  // ---- Object partition closes and progress --------------------------------
  input  logic                   object_close_valid,
  output logic                   object_close_ready,
  input  logic [LABEL_BITS-1:0]  object_close_label,
  input  logic [LINE_BITS-1:0]   object_close_line,
  input  logic [X_BITS-1:0]      object_close_x,
  input  logic [LINE_BITS-1:0]   object_prog_line,
  input  logic [PROG_X_BITS-1:0] object_prog_x,

  // ---- Fold channel into the object partition -------------------------------
  output logic                   fold_valid,
  input  logic                   fold_ready,
  output logic [1:0]             fold_op,
  output logic [LABEL_BITS-1:0]  fold_index,
  output logic [LINE_BITS-1:0]   fold_line,
  output logic [AREA_BITS-1:0]   fold_area,
  output logic [PEAK_BITS-1:0]   fold_peak,

  // ---- Same-pixel severe area to the rule evaluator --------------------------
  output logic                   eval_issue,
  output logic                   eval_severe,
  output logic [AREA_BITS-1:0]   eval_severe_area,
  input  logic                   eval_severe_ready,

  output logic                   idle
);

  localparam int CHILD_WIDTH  = LINE_BITS + X_BITS + LABEL_BITS + AREA_BITS + PEAK_BITS;
  localparam int OBJECT_WIDTH = LABEL_BITS + LINE_BITS + X_BITS;
  localparam logic [PROG_X_BITS-1:0] WHOLE_LINE = PROG_X_BITS'(LINE_PIXELS);

  // True when pixel (line, x) is at or before pixel (limit_line, limit_x).
  // Line tags wrap at 256, and no two compared lines are 128 or more apart.
  function automatic logic reached(input logic [LINE_BITS-1:0]   limit_line,
                                   input logic [PROG_X_BITS-1:0] limit_x,
                                   input logic [LINE_BITS-1:0]   line,
                                   input logic [PROG_X_BITS-1:0] x);
    logic [LINE_BITS-1:0] ahead;
    ahead = limit_line - line;
    if (ahead == '0)
      return x <= limit_x;
    return !ahead[LINE_BITS-1];
  endfunction

  // ==========================================================================
  // Close queues and progress registers
  // ==========================================================================

  logic [1:0]                  child_valid;
  logic [1:0][CHILD_WIDTH-1:0] child_data;
  logic [1:0]                  child_pop;
  logic [1:0][LINE_BITS-1:0]   child_line;
  logic [1:0][X_BITS-1:0]      child_x;
  logic [1:0][LABEL_BITS-1:0]  child_parent;
  logic [1:0][AREA_BITS-1:0]   child_area;
  logic [1:0][PEAK_BITS-1:0]   child_peak;

  logic                        object_valid;
  logic [OBJECT_WIDTH-1:0]     object_data;
  logic                        object_pop;
  logic [LABEL_BITS-1:0]       object_label;
  logic [LINE_BITS-1:0]        object_line;
  logic [X_BITS-1:0]           object_x;

  logic [LINE_BITS-1:0]        done_line;

  tree_manager_queue #(.WIDTH(CHILD_WIDTH)) u_defect_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_valid   (defect_close_valid),
    .in_ready   (defect_close_ready),
    .in_data    ({defect_close_line, defect_close_x, defect_close_parent,
                  defect_close_area, defect_close_peak}),
    .head_valid (child_valid[0]),
    .head_data  (child_data[0]),
    .pop        (child_pop[0])
  );

  tree_manager_queue #(.WIDTH(CHILD_WIDTH)) u_severe_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_valid   (severe_close_valid),
    .in_ready   (severe_close_ready),
    .in_data    ({severe_close_line, severe_close_x, severe_close_parent,
                  severe_close_area, severe_close_peak}),
    .head_valid (child_valid[1]),
    .head_data  (child_data[1]),
    .pop        (child_pop[1])
  );

  tree_manager_queue #(.WIDTH(OBJECT_WIDTH)) u_object_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_valid   (object_close_valid),
    .in_ready   (object_close_ready),
    .in_data    ({object_close_label, object_close_line, object_close_x}),
    .head_valid (object_valid),
    .head_data  (object_data),
    .pop        (object_pop)
  );

  assign {child_line[0], child_x[0], child_parent[0], child_area[0], child_peak[0]} = child_data[0];
  assign {child_line[1], child_x[1], child_parent[1], child_area[1], child_peak[1]} = child_data[1];
  assign {object_label, object_line, object_x} = object_data;

  // ==========================================================================
  // Parent line release
  // ==========================================================================

  // A child close of line L names a parent run of line L - 1, which the fold
  // channel translates only once the object level has finished that line.
  // The child waits at its queue head until then, since a FOLD stalled in
  // the in-order channel blocks the EVALs that the object level needs to
  // finish the line. An object close of line L also shows line L - 1
  // finished, and is used because prog_ can lag behind closes that wait for
  // their EVAL.
  logic [LINE_BITS-1:0] prog_release;
  logic [LINE_BITS-1:0] close_release;
  logic [LINE_BITS-1:0] release_ahead;
  logic [LINE_BITS-1:0] release_line;

  assign prog_release  = object_prog_x == WHOLE_LINE ? object_prog_line + LINE_BITS'(1)
                                                     : object_prog_line;
  assign close_release = object_close_valid && object_close_ready ? object_close_line
                                                                  : release_line;
  assign release_ahead = prog_release - close_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_line <= '0;
    end else if (release_ahead[LINE_BITS-1]) begin
      release_line <= close_release;
    end else begin
      release_line <= prog_release;
    end
  end

  // ==========================================================================
  // Order decision
  // ==========================================================================

  logic                   out_free;
  logic                   severe_same;
  logic                   severe_bypass;
  logic [1:0]             child_waiting;
  logic [1:0]             child_released;
  logic [1:0]             child_held;
  logic [1:0]             child_foldable;
  logic [1:0]             child_early;
  logic [1:0]             child_done;
  logic                   severe_first;
  logic                   eval_ready;
  logic                   done_ready;
  logic                   send_eval;
  logic                   send_defect;
  logic                   send_severe;
  logic                   send_done;
  logic [PROG_X_BITS-1:0] object_x_wide;

  assign object_x_wide = {1'b0, object_x};

  // A severe child proved by the object's own pixel goes with the EVAL, and
  // the rule evaluator adds its area, so that with a defect child proved by
  // the same pixel only one FOLD stands ahead of the EVAL in the fold channel.
  // A level closes at most one region per proving pixel, even at x = 2047,
  // because runs ending at 2046 and 2047 would be one run, so that child lies
  // in the object's last run. It is folded as usual while the rule evaluator
  // still holds an earlier area, and once its close queue is full. A
  // partition can hold back prog_ until it has handed over closes proved
  // after the object, so a child kept at the head of a full queue would block
  // its own EVAL.
  assign severe_same    = child_valid[1] && object_valid
                          && child_line[1] == object_line && child_x[1] == object_x;
  assign severe_bypass  = severe_same && severe_close_ready && eval_severe_ready;
  assign child_waiting  = {child_valid[1] && !severe_bypass, child_valid[0]};
  assign child_foldable = child_waiting & child_released;

  for (genvar child = 0; child < 2; child++) begin : g_child
    logic [LINE_BITS-1:0] lines_left;

    assign lines_left            = release_line - child_line[child];
    assign child_released[child] = !lines_left[LINE_BITS-1];
    assign child_early[child]    = child_waiting[child]
                                   && reached(object_line, object_x_wide,
                                              child_line[child], {1'b0, child_x[child]});
    assign child_done[child]     = child_valid[child]
                                   && reached(done_line, WHOLE_LINE,
                                              child_line[child], {1'b0, child_x[child]});
  end

  // An EVAL goes once both child levels have passed its proving pixel and
  // every child close up to that pixel has been sent as a fold or goes with
  // the EVAL. A partition moves prog_ at the clock edge that hands over the
  // last close it covers, so that close is already at a queue head or sent
  // when prog_ is seen. A held close at a queue head counts as passing,
  // because closes arrive in proving-pixel order, and prog_ can stay behind
  // it until the object level finishes a line, which may need this EVAL.
  assign child_held = child_valid & ~child_released;

  assign eval_ready = object_valid
                      && (reached(defect_prog_line, defect_prog_x, object_line, object_x_wide)
                          || child_held[0])
                      && (reached(severe_prog_line, severe_prog_x, object_line, object_x_wide)
                          || child_held[1])
                      && child_early == '0;

  // LINE_DONE(L) follows every fold and EVAL proved on line L or earlier.
  assign done_ready = (reached(defect_prog_line, defect_prog_x, done_line, WHOLE_LINE)
                       || child_held[0])
                      && (reached(severe_prog_line, severe_prog_x, done_line, WHOLE_LINE)
                          || child_held[1])
                      && reached(object_prog_line, object_prog_x, done_line, WHOLE_LINE)
                      && !(object_valid && reached(done_line, WHOLE_LINE, object_line, object_x_wide))
                      && child_done == '0;

  assign severe_first = child_foldable[1]
                        && (!child_foldable[0]
                            || reached(child_line[0], {1'b0, child_x[0]},
                                       child_line[1], {1'b0, child_x[1]}));

  assign out_free    = !fold_valid || fold_ready;
  assign send_eval   = out_free && eval_ready;
  assign send_done   = out_free && !eval_ready && done_ready;
  assign send_severe = out_free && !eval_ready && !done_ready && severe_first;
  assign send_defect = out_free && !eval_ready && !done_ready && !severe_first
                       && child_foldable[0];

  assign child_pop[0] = send_defect;
  assign child_pop[1] = send_severe || (send_eval && severe_bypass);
  assign object_pop   = send_eval;

  assign eval_issue       = send_eval;
  assign eval_severe      = severe_bypass;
  assign eval_severe_area = child_area[1];

  // ==========================================================================
  // Fold channel register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_op    <= '0;
      fold_index <= '0;
      fold_line  <= '0;
      fold_area  <= '0;
      fold_peak  <= '0;
      done_line  <= '0;
    end else if (out_free) begin
      fold_valid <= send_eval || send_defect || send_severe || send_done;
      fold_area  <= '0;
      fold_peak  <= '0;
      fold_index <= '0;
      if (send_eval) begin
        fold_op    <= TREE_EVAL;
        fold_index <= object_label;
        fold_line  <= object_line;
      end else if (send_done) begin
        fold_op    <= TREE_LINE_DONE;
        fold_line  <= done_line;
        done_line  <= done_line + LINE_BITS'(1);
      end else if (send_severe) begin
        fold_op    <= TREE_FOLD_SEVERE;
        fold_index <= child_parent[1];
        fold_line  <= child_line[1] - LINE_BITS'(1);
        fold_area  <= child_area[1];
        fold_peak  <= child_peak[1];
      end else if (send_defect) begin
        fold_op    <= TREE_FOLD_DEFECT;
        fold_index <= child_parent[0];
        fold_line  <= child_line[0] - LINE_BITS'(1);
        fold_area  <= child_area[0];
        fold_peak  <= child_peak[0];
      end
    end
  end

  assign idle = !fold_valid && !object_valid && child_valid == '0 && !done_ready;

endmodule

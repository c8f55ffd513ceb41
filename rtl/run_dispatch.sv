// ============================================================================
// run_dispatch.sv : per-level run queues towards the labeler partitions
// ============================================================================
module run_dispatch
  import labeler_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // ---- Items from the run coder (0 object, 1 defect, 2 severe) -------------
  input  logic [2:0]                   item_valid,
  input  logic [2:0][1:0]              item_type,
  input  logic [2:0][X_BITS-1:0]       item_start,
  input  logic [2:0][X_BITS-1:0]       item_end,
  input  logic [2:0][RUN_SUM_BITS-1:0] item_sum,
  input  logic [2:0][PEAK_BITS-1:0]    item_peak,
  input  logic [2:0][LABEL_BITS:0]     item_parent,

  // ---- Object partition ----------------------------------------------------
  output logic                         object_run_valid,
  input  logic                         object_run_ready,
  output logic [1:0]                   object_run_type,
  output logic [X_BITS-1:0]            object_run_start,
  output logic [X_BITS-1:0]            object_run_end,

  // ---- Defect partition ----------------------------------------------------
  output logic                         defect_run_valid,
  input  logic                         defect_run_ready,
  output logic [1:0]                   defect_run_type,
  output logic [X_BITS-1:0]            defect_run_start,
  output logic [X_BITS-1:0]            defect_run_end,
  output logic [RUN_SUM_BITS-1:0]      defect_run_sum,
  output logic [PEAK_BITS-1:0]         defect_run_peak,
  output logic [LABEL_BITS-1:0]        defect_run_parent,

  // ---- Severe partition ----------------------------------------------------
  output logic                         severe_run_valid,
  input  logic                         severe_run_ready,
  output logic [1:0]                   severe_run_type,
  output logic [X_BITS-1:0]            severe_run_start,
  output logic [X_BITS-1:0]            severe_run_end,
  output logic [RUN_SUM_BITS-1:0]      severe_run_sum,
  output logic [PEAK_BITS-1:0]         severe_run_peak,
  output logic [LABEL_BITS-1:0]        severe_run_parent,

  // ---- Counting pulses and status ------------------------------------------
  output logic [2:0]                   cnt_queue_full,
  output logic [1:0]                   cnt_children_dropped,
  output logic                         idle
);

  // A queue fills only while its labeler holds run_ready low, and marks
  // coalesce, so the fill stays near twice the number of runs in such a
  // stall. Sixteen entries leave fourteen for runs and marks beside the two
  // kept for line items.
  localparam int OBJECT_DEPTH = 16;
  localparam int CHILD_DEPTH  = 16;
  localparam int OBJECT_WIDTH = 2 + 2 * X_BITS;
  localparam int CHILD_WIDTH  = OBJECT_WIDTH + RUN_SUM_BITS + PEAK_BITS + LABEL_BITS;

  logic [2:0] level_idle;

  // ==========================================================================
  // Object level
  // ==========================================================================

  run_dispatch_queue #(
    .WIDTH (OBJECT_WIDTH),
    .DEPTH (OBJECT_DEPTH)
  ) u_object_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (item_valid[0]),
    .in_data   ({item_type[0], item_start[0], item_end[0]}),
    .in_mark   (item_type[0] == ITEM_MARK),
    .in_line   (item_type[0][1]),
    .out_valid (object_run_valid),
    .out_ready (object_run_ready),
    .out_data  ({object_run_type, object_run_start, object_run_end}),
    .overflow  (cnt_queue_full[0]),
    .idle      (level_idle[0])
  );

  // ==========================================================================
  // Defect and severe levels
  // ==========================================================================

  logic [1:0]                  child_valid;
  logic [1:0]                  child_orphan;
  logic [1:0][CHILD_WIDTH-1:0] child_data;
  logic [1:0]                  child_out_valid;
  logic [1:0]                  child_out_ready;
  logic [1:0][CHILD_WIDTH-1:0] child_out_data;

  for (genvar child = 0; child < 2; child++) begin : g_child
    localparam int LEVEL = child + 1;

    // A child of an object run beyond the 256th has no parent to fold into.
    assign child_orphan[child] = item_valid[LEVEL] && item_type[LEVEL] == ITEM_RUN
                                 && item_parent[LEVEL][LABEL_BITS];
    assign child_valid[child]  = item_valid[LEVEL] && !child_orphan[child];
    assign child_data[child]   = {item_type[LEVEL], item_start[LEVEL], item_end[LEVEL],
                                  item_sum[LEVEL], item_peak[LEVEL],
                                  item_parent[LEVEL][LABEL_BITS-1:0]};

    run_dispatch_queue #(
      .WIDTH (CHILD_WIDTH),
      .DEPTH (CHILD_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .in_valid  (child_valid[child]),
      .in_data   (child_data[child]),
      .in_mark   (item_type[LEVEL] == ITEM_MARK),
      .in_line   (item_type[LEVEL][1]),
      .out_valid (child_out_valid[child]),
      .out_ready (child_out_ready[child]),
      .out_data  (child_out_data[child]),
      .overflow  (cnt_queue_full[LEVEL]),
      .idle      (level_idle[LEVEL])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cnt_children_dropped <= '0;
    else
      cnt_children_dropped <= child_orphan;
  end

  assign defect_run_valid   = child_out_valid[0];
  assign child_out_ready[0] = defect_run_ready;
  assign {defect_run_type, defect_run_start, defect_run_end,
          defect_run_sum, defect_run_peak, defect_run_parent} = child_out_data[0];

  assign severe_run_valid   = child_out_valid[1];
  assign child_out_ready[1] = severe_run_ready;
  assign {severe_run_type, severe_run_start, severe_run_end,
          severe_run_sum, severe_run_peak, severe_run_parent} = child_out_data[1];

  assign idle = &level_idle;

endmodule

// ============================================================================
// rule_evaluator.sv : rule units, reject mask and reject events
// ============================================================================
module rule_evaluator
  import labeler_pkg::*;
  import ccl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // ---- Evaluated records from the object partition --------------------------
  input  logic                        rec_valid,
  output logic                        rec_ready,
  input  logic [AREA_BITS-1:0]        rec_area,
  input  logic [X_BITS-1:0]           rec_xmin,
  input  logic [X_BITS-1:0]           rec_xmax,
  input  logic [CHILD_AREA_BITS-1:0]  rec_defect_area,
  input  logic [CHILD_AREA_BITS-1:0]  rec_severe_area,
  input  logic [COUNT_BITS-1:0]       rec_count,
  input  logic [PEAK_BITS-1:0]        rec_peak,

  // ---- Same-pixel severe area from the tree manager --------------------------
  input  logic                        eval_issue,
  input  logic                        eval_severe,
  input  logic [AREA_BITS-1:0]        eval_severe_area,
  output logic                        eval_severe_ready,

  // ---- Rule registers --------------------------------------------------------
  input  logic [RULE_COUNT-1:0][1:0]  rule_kind,
  input  logic [RULE_COUNT-1:0][7:0]  rule_value,
  input  logic [RULE_COUNT-1:0]       reject_mask,

  // ---- Reject events ---------------------------------------------------------
  output logic                        event_load,
  output logic                        event_valid,
  output logic [X_BITS-1:0]           event_xmin,
  output logic [X_BITS-1:0]           event_xmax,

  // ---- Counting pulses and status --------------------------------------------
  output logic                        cnt_objects,
  output logic                        cnt_rejects,
  output logic                        cnt_saturated,
  output logic                        idle
);

  logic                        load;
  logic                        record_clk;
  logic                        record_valid;
  logic [X_BITS-1:0]           record_xmin;
  logic [X_BITS-1:0]           record_xmax;
  logic [CHILD_AREA_BITS-1:0]  record_defect_area;
  logic [CHILD_AREA_BITS-1:0]  record_severe_area;
  logic [RULE_COUNT-1:0]       vote;
  logic                        reject;

  logic [3:0]                  evals_pending;
  logic                        held_clk;
  logic                        held_valid;
  logic [3:0]                  held_skip;
  logic [AREA_BITS-1:0]        held_area;
  logic                        apply;
  logic [CHILD_AREA_BITS:0]    severe_sum;

  // ==========================================================================
  // Record intake
  // ==========================================================================

  // Every record is decided in the cycle after it is taken, so the port is
  // ready whenever it is out of reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rec_ready <= 1'b0;
    else
      rec_ready <= 1'b1;
  end

  assign load = rec_valid && rec_ready;

  // ==========================================================================
  // Same-pixel severe area
  // ==========================================================================

  // Records arrive in EVAL order, so the held area belongs to the record
  // after the held_skip records still ahead of it. At most seven EVALs are in
  // flight: the fold register, four channel entries, the object pipeline and
  // its record queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      evals_pending <= '0;
    else
      evals_pending <= evals_pending + 4'(eval_issue) - 4'(load);
  end

  // While free, the area register follows the tree manager's severe queue
  // head, so only held_valid waits on the EVAL decision.
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (!held_valid),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n)
      held_area <= '0;
    else
      held_area <= eval_severe_area;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_skip  <= '0;
    end else if (!held_valid) begin
      held_valid <= eval_issue && eval_severe;
      held_skip  <= evals_pending - 4'(load);
    end else if (load) begin
      held_valid <= held_skip != '0;
      held_skip  <= held_skip - 4'(held_skip != '0);
    end
  end

  assign eval_severe_ready = !held_valid;
  assign apply             = held_valid && held_skip == '0;

  // The sum saturates as the FOLD that it replaces would have.
  assign severe_sum = {1'b0, rec_severe_area} + {1'b0, apply ? held_area : AREA_BITS'(0)};

  // The rec_ pins of the object band lie about 1 mm away, so the record is
  // registered here as it arrives and evaluated in the next cycle. The rule
  // units take their products in the arrival cycle and keep them beside it.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_xmin        <= '0;
      record_xmax        <= '0;
      record_defect_area <= '0;
      record_severe_area <= '0;
    end else begin
      record_xmin        <= rec_xmin;
      record_xmax        <= rec_xmax;
      record_defect_area <= rec_defect_area;
      record_severe_area <= severe_sum[CHILD_AREA_BITS] ? '1 : severe_sum[CHILD_AREA_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else
      record_valid <= load;
  end

  // ==========================================================================
  // Rule units
  // ==========================================================================

  for (genvar rule = 0; rule < RULE_COUNT; rule++) begin : g_rule
    rule_unit u_rule (
      .record_clk   (record_clk),
      .rst_n        (rst_n),
      .rec_area     (rec_area),
      .rec_count    (rec_count),
      .rec_peak     (rec_peak),
      .defect_area  (record_defect_area),
      .severe_area  (record_severe_area),
      .rule_kind    (rule_kind[rule]),
      .rule_value   (rule_value[rule]),
      .rule_enabled (reject_mask[rule]),
      .vote         (vote[rule])
    );
  end

  assign reject = vote != '0;

  // ==========================================================================
  // Events and counts
  // ==========================================================================

  // The votes go straight into the event port's registers. event_load marks
  // every captured record at the start of the cycle, so the event port can
  // write its queue slot without waiting for the late reject decision.
  assign event_load  = record_valid;
  assign event_valid = record_valid && reject;
  assign event_xmin  = record_xmin;
  assign event_xmax  = record_xmax;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_objects   <= 1'b0;
      cnt_rejects   <= 1'b0;
      cnt_saturated <= 1'b0;
    end else begin
      cnt_objects   <= record_valid;
      cnt_rejects   <= record_valid && reject;
      cnt_saturated <= load && severe_sum[CHILD_AREA_BITS];
    end
  end

  assign idle = !record_valid && !cnt_objects && !cnt_saturated && !held_valid;

endmodule

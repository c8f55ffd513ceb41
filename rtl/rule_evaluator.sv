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

  // ---- Rule registers --------------------------------------------------------
  input  logic [RULE_COUNT-1:0][1:0]  rule_kind,
  input  logic [RULE_COUNT-1:0][7:0]  rule_value,
  input  logic [RULE_COUNT-1:0]       reject_mask,

  // ---- Reject events ---------------------------------------------------------
  output logic                        event_valid,
  output logic [X_BITS-1:0]           event_xmin,
  output logic [X_BITS-1:0]           event_xmax,

  // ---- Counting pulses and status --------------------------------------------
  output logic                        cnt_objects,
  output logic                        cnt_rejects,
  output logic                        idle
);

  logic                  load;
  logic                  rule_clk;
  logic                  stage1_valid;
  logic                  stage2_valid;
  logic [X_BITS-1:0]     stage1_xmin;
  logic [X_BITS-1:0]     stage1_xmax;
  logic [X_BITS-1:0]     stage2_xmin;
  logic [X_BITS-1:0]     stage2_xmax;
  logic [RULE_COUNT-1:0] vote;
  logic                  reject;

  // ==========================================================================
  // Record intake
  // ==========================================================================

  // The pipeline never stalls, so the port is ready whenever it is out of
  // reset. Rules and mask are sampled once, in the load cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rec_ready <= 1'b0;
    else
      rec_ready <= 1'b1;
  end

  assign load = rec_valid && rec_ready;

  // ==========================================================================
  // Rule units
  // ==========================================================================

  // The units are clocked only in the two cycles of an evaluation.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load || stage1_valid),
    .test_enable (test_mode),
    .gated_clk   (rule_clk)
  );

  for (genvar rule = 0; rule < RULE_COUNT; rule++) begin : g_rule
    rule_unit u_rule (
      .clk          (rule_clk),
      .rst_n        (rst_n),
      .load         (load),
      .area         (rec_area),
      .defect_area  (rec_defect_area),
      .severe_area  (rec_severe_area),
      .count        (rec_count),
      .peak         (rec_peak),
      .rule_kind    (rule_kind[rule]),
      .rule_value   (rule_value[rule]),
      .rule_enabled (reject_mask[rule]),
      .vote         (vote[rule])
    );
  end

  // ==========================================================================
  // Extent pipeline and event register
  // ==========================================================================

  assign reject = vote != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage1_xmin  <= '0;
      stage1_xmax  <= '0;
      stage2_xmin  <= '0;
      stage2_xmax  <= '0;
      event_valid  <= 1'b0;
      event_xmin   <= '0;
      event_xmax   <= '0;
      cnt_objects  <= 1'b0;
      cnt_rejects  <= 1'b0;
    end else begin
      stage1_valid <= load;
      stage2_valid <= stage1_valid;
      if (load) begin
        stage1_xmin <= rec_xmin;
        stage1_xmax <= rec_xmax;
      end
      if (stage1_valid) begin
        stage2_xmin <= stage1_xmin;
        stage2_xmax <= stage1_xmax;
      end
      event_valid <= stage2_valid && reject;
      cnt_objects <= stage2_valid;
      cnt_rejects <= stage2_valid && reject;
      if (stage2_valid) begin
        event_xmin <= stage2_xmin;
        event_xmax <= stage2_xmax;
      end
    end
  end

  assign idle = !stage1_valid && !stage2_valid && !event_valid;

endmodule

// ============================================================================
// rule_evaluator.sv : rule units, reject mask and reject events
// ============================================================================
module rule_evaluator
  import labeler_pkg::*;
  import ccl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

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
  output logic                        event_load,
  output logic                        event_valid,
  output logic [X_BITS-1:0]           event_xmin,
  output logic [X_BITS-1:0]           event_xmax,

  // ---- Counting pulses and status --------------------------------------------
  output logic                        cnt_objects,
  output logic                        cnt_rejects,
  output logic                        idle
);

  logic                  load;
  logic [RULE_COUNT-1:0] vote;
  logic                  reject;

  // ==========================================================================
  // Record intake
  // ==========================================================================

  // Every record is decided in the cycle it is taken, so the port is ready
  // whenever it is out of reset.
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

  for (genvar rule = 0; rule < RULE_COUNT; rule++) begin : g_rule
    rule_unit u_rule (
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

  assign reject = vote != '0;

  // ==========================================================================
  // Events and counts
  // ==========================================================================

  // The votes come straight from the partition's record registers and go
  // straight into the event port's registers. event_load marks every taken
  // record early in the cycle, so the event port can write its queue slot
  // without waiting for the late reject decision.
  assign event_load  = load;
  assign event_valid = load && reject;
  assign event_xmin  = rec_xmin;
  assign event_xmax  = rec_xmax;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_objects <= 1'b0;
      cnt_rejects <= 1'b0;
    end else begin
      cnt_objects <= load;
      cnt_rejects <= load && reject;
    end
  end

  assign idle = !cnt_objects;

endmodule

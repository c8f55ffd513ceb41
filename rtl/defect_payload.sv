// ============================================================================
// defect_payload.sv : contrast totals and parent of a defect record
// ============================================================================
module defect_payload
  import labeler_pkg::*;
(
  // ---- Update ------------------------------------------------------------------
  input  logic [EXTRA_BITS-1:0]   base,
  input  logic [EXTRA_BITS-1:0]   other,
  input  logic                    merge,
  input  logic                    contribute,
  input  logic [RUN_SUM_BITS-1:0] run_sum,
  input  logic [PEAK_BITS-1:0]    run_peak,
  input  logic [LABEL_BITS-1:0]   run_parent,
  output logic [EXTRA_BITS-1:0]   result,
  output logic                    saturated,

  // ---- Field view of a record ----------------------------------------------------
  input  logic [EXTRA_BITS-1:0]   view,
  output logic [SUM_BITS-1:0]     view_sum,
  output logic [PEAK_BITS-1:0]    view_peak,
  output logic [LABEL_BITS-1:0]   view_parent
);

  localparam int SPARE_BITS = EXTRA_BITS - SUM_BITS - LABEL_BITS - PEAK_BITS;
  localparam logic [SUM_BITS-1:0] SUM_MAX = '1;

  logic [SUM_BITS-1:0]   base_sum;
  logic [LABEL_BITS-1:0] base_parent;
  logic [PEAK_BITS-1:0]  base_peak;
  logic [SPARE_BITS-1:0] base_spare;
  logic [SUM_BITS-1:0]   other_sum;
  logic [LABEL_BITS-1:0] other_parent;
  logic [PEAK_BITS-1:0]  other_peak;
  logic [SPARE_BITS-1:0] other_spare;
  logic [SPARE_BITS-1:0] view_spare;
  logic [SUM_BITS-1:0]   run_addend;
  logic [SUM_BITS-1:0]   merge_addend;
  logic [SUM_BITS+1:0]   sum_with_all;
  logic [PEAK_BITS-1:0]  run_peak_masked;
  logic [PEAK_BITS-1:0]  merge_peak_masked;
  logic [PEAK_BITS-1:0]  peak_step;
  logic [PEAK_BITS-1:0]  new_peak;
  logic [SUM_BITS-1:0]   new_sum;

  // ---- Field layout --------------------------------------------------------------
  assign {base_sum, base_parent, base_peak, base_spare}    = base;
  assign {other_sum, other_parent, other_peak, other_spare} = other;
  assign {view_sum, view_parent, view_peak, view_spare}    = view;

  // ---- Contrast sum ---------------------------------------------------------------
  assign run_addend   = contribute ? SUM_BITS'(run_sum) : '0;
  assign merge_addend = merge ? other_sum : '0;
  assign sum_with_all = {2'b00, base_sum} + {2'b00, run_addend} + {2'b00, merge_addend};
  assign new_sum      = sum_with_all[SUM_BITS+1:SUM_BITS] != 2'b00 ? SUM_MAX : sum_with_all[SUM_BITS-1:0];

  assign saturated    = sum_with_all[SUM_BITS+1:SUM_BITS] != 2'b00;

  // ---- Peak and parent ----------------------------------------------------------
  assign run_peak_masked   = contribute ? run_peak : '0;
  assign merge_peak_masked = merge ? other_peak : '0;
  assign peak_step         = run_peak_masked > base_peak ? run_peak_masked : base_peak;
  assign new_peak          = merge_peak_masked > peak_step ? merge_peak_masked : peak_step;

  assign result = {new_sum, contribute ? run_parent : base_parent, new_peak, SPARE_BITS'(0)};

endmodule

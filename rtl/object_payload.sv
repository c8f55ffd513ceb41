// ============================================================================
// object_payload.sv : folded child totals of an object record
// ============================================================================
module object_payload
  import labeler_pkg::*;
(
  // ---- Update ------------------------------------------------------------------
  input  logic [EXTRA_BITS-1:0]      base,
  input  logic [EXTRA_BITS-1:0]      other,
  input  logic                       merge,
  input  logic                       fold_defect,
  input  logic                       fold_severe,
  input  logic [AREA_BITS-1:0]       fold_defect_area,
  input  logic [AREA_BITS-1:0]       fold_severe_area,
  input  logic [PEAK_BITS-1:0]       fold_peak,
  output logic [EXTRA_BITS-1:0]      result,
  output logic                       saturated_defect,
  output logic                       saturated_severe,

  // ---- Field view of a record ----------------------------------------------------
  input  logic [EXTRA_BITS-1:0]      view,
  output logic [CHILD_AREA_BITS-1:0] view_defect_area,
  output logic [CHILD_AREA_BITS-1:0] view_severe_area,
  output logic [COUNT_BITS-1:0]      view_count,
  output logic [PEAK_BITS-1:0]       view_peak
);

  localparam logic [CHILD_AREA_BITS-1:0] AREA_MAX  = '1;
  localparam logic [COUNT_BITS-1:0]      COUNT_MAX = '1;

  logic [CHILD_AREA_BITS-1:0] base_defect;
  logic [CHILD_AREA_BITS-1:0] base_severe;
  logic [COUNT_BITS-1:0]      base_count;
  logic [PEAK_BITS-1:0]       base_peak;
  logic                       base_spare;
  logic [CHILD_AREA_BITS-1:0] other_defect;
  logic [CHILD_AREA_BITS-1:0] other_severe;
  logic [COUNT_BITS-1:0]      other_count;
  logic [PEAK_BITS-1:0]       other_peak;
  logic                       other_spare;
  logic [CHILD_AREA_BITS-1:0] add_defect;
  logic [CHILD_AREA_BITS-1:0] add_severe;
  logic [COUNT_BITS-1:0]      add_count;
  logic [PEAK_BITS-1:0]       add_peak;
  logic [CHILD_AREA_BITS:0]   sum_defect;
  logic [CHILD_AREA_BITS:0]   sum_severe;
  logic [COUNT_BITS:0]        sum_count;
  logic [PEAK_BITS-1:0]       new_peak;
  logic                       view_spare;

  // ---- Field layout --------------------------------------------------------------
  assign {base_defect, base_severe, base_count, base_peak, base_spare}      = base;
  assign {other_defect, other_severe, other_count, other_peak, other_spare} = other;
  assign {view_defect_area, view_severe_area, view_count, view_peak, view_spare} = view;

  // ---- Addends -------------------------------------------------------------------
  // An EVAL or a FOLD can carry a defect and a severe fold at once.
  always_comb begin
    add_defect = '0;
    add_severe = '0;
    add_count  = '0;
    add_peak   = '0;
    if (merge) begin
      add_defect = other_defect;
      add_severe = other_severe;
      add_count  = other_count;
      add_peak   = other_peak;
    end else begin
      if (fold_defect) begin
        add_defect = fold_defect_area;
        add_count  = COUNT_BITS'(1);
        add_peak   = fold_peak;
      end
      if (fold_severe) begin
        add_severe = fold_severe_area;
      end
    end
  end

  // ---- Saturating sums -----------------------------------------------------------
  assign sum_defect = {1'b0, base_defect} + {1'b0, add_defect};
  assign sum_severe = {1'b0, base_severe} + {1'b0, add_severe};
  assign sum_count  = {1'b0, base_count} + {1'b0, add_count};
  assign new_peak   = add_peak > base_peak ? add_peak : base_peak;

  assign result = {sum_defect[CHILD_AREA_BITS] ? AREA_MAX : sum_defect[CHILD_AREA_BITS-1:0],
                   sum_severe[CHILD_AREA_BITS] ? AREA_MAX : sum_severe[CHILD_AREA_BITS-1:0],
                   sum_count[COUNT_BITS] ? COUNT_MAX : sum_count[COUNT_BITS-1:0],
                   new_peak,
                   1'b0};

  assign saturated_defect = sum_defect[CHILD_AREA_BITS] || sum_count[COUNT_BITS];
  assign saturated_severe = sum_severe[CHILD_AREA_BITS];

endmodule

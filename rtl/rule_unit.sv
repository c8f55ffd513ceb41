// ============================================================================
// rule_unit.sv : one reject rule on the evaluated record
// ============================================================================
module rule_unit
  import labeler_pkg::*;
  import ccl_pkg::*;
(
  input  logic                       record_clk,
  input  logic                       rst_n,

  // ---- Record as it arrives -------------------------------------------------
  input  logic [AREA_BITS-1:0]       rec_area,
  input  logic [COUNT_BITS-1:0]      rec_count,
  input  logic [PEAK_BITS-1:0]       rec_peak,

  // ---- Registered record -----------------------------------------------------
  input  logic [CHILD_AREA_BITS-1:0] defect_area,
  input  logic [CHILD_AREA_BITS-1:0] severe_area,

  // ---- Rule register ---------------------------------------------------------
  input  logic [1:0]                 rule_kind,
  input  logic [7:0]                 rule_value,
  input  logic                       rule_enabled,

  output logic                       vote
);

  localparam int PRODUCT_BITS = AREA_BITS + 8;

  typedef logic [PRODUCT_BITS-1:0] row_t;

  // ==========================================================================
  // Record cycle
  // ==========================================================================

  // A ratio rule fires when child_area * 256 > V * A. The product's eight
  // rows are summed in a carry-save tree while the record travels from the
  // object band, and the two rows that remain are kept with the carry out
  // of their low byte. The rule register is sampled in the same cycle, so
  // every vote uses one version of the rule.
  row_t rows [8];

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
    assign rows[bit_index] = rule_value[bit_index] ? row_t'(rec_area) << bit_index : '0;
  end

  row_t sum_1a, carry_1a, sum_1b, carry_1b;
  row_t sum_2a, carry_2a, sum_2b, carry_2b;
  row_t sum_3, carry_3;
  row_t sum_4, carry_4;

  assign sum_1a   = rows[0] ^ rows[1] ^ rows[2];
  assign carry_1a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_1b   = rows[3] ^ rows[4] ^ rows[5];
  assign carry_1b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;

  assign sum_2a   = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
  assign sum_2b   = carry_1b ^ rows[6] ^ rows[7];
  assign carry_2b = ((carry_1b & rows[6]) | (carry_1b & rows[7]) | (rows[6] & rows[7])) << 1;

  assign sum_3    = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3  = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

  assign sum_4    = sum_3 ^ carry_3 ^ carry_2b;
  assign carry_4  = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

  logic [8:0] low_byte;
  logic       ratio_kind;
  logic       level_fire;

  assign low_byte   = {1'b0, sum_4[7:0]} + {1'b0, carry_4[7:0]};
  assign ratio_kind = rule_kind == RULE_DEFECT_RATIO || rule_kind == RULE_SEVERE_RATIO;
  assign level_fire = rule_kind == RULE_COUNT_ABOVE ? 8'(rec_count) > rule_value
                                                    : rec_peak > rule_value;

  logic [AREA_BITS-1:0] product_sum;
  logic [AREA_BITS-1:0] product_carry;
  logic                 product_low;
  logic                 ratio_armed;
  logic                 severe_child;
  logic                 level_vote;

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum   <= '0;
      product_carry <= '0;
      product_low   <= 1'b0;
      ratio_armed   <= 1'b0;
      severe_child  <= 1'b0;
      level_vote    <= 1'b0;
    end else begin
      product_sum   <= sum_4[PRODUCT_BITS-1:8];
      product_carry <= carry_4[PRODUCT_BITS-1:8];
      product_low   <= low_byte[8];
      ratio_armed   <= rule_enabled && ratio_kind;
      severe_child  <= rule_kind == RULE_SEVERE_RATIO;
      level_vote    <= rule_enabled && !ratio_kind && level_fire;
    end
  end

  // ==========================================================================
  // Evaluation cycle
  // ==========================================================================

  // floor(V * A / 256) is product_sum + product_carry + product_low, so the
  // rule fires when child_area exceeds it. The total below is child_area
  // minus that bound minus one, formed in one carry-save sum, and is not
  // negative exactly when the rule fires.
  localparam int TOTAL_BITS = AREA_BITS + 2;

  logic [CHILD_AREA_BITS-1:0] child_area;
  logic [TOTAL_BITS-1:0]      total;

  assign child_area = severe_child ? severe_area : defect_area;
  assign total      = TOTAL_BITS'(child_area) + ~TOTAL_BITS'(product_sum) + ~TOTAL_BITS'(product_carry)
                      + TOTAL_BITS'(!product_low);
  assign vote       = level_vote || (ratio_armed && !total[TOTAL_BITS-1]);

endmodule

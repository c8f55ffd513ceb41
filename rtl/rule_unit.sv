// ============================================================================
// rule_unit.sv : one reject rule, pipelined over two cycles
// ============================================================================
module rule_unit
  import labeler_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       load,
  input  logic [AREA_BITS-1:0]       area,
  input  logic [CHILD_AREA_BITS-1:0] defect_area,
  input  logic [CHILD_AREA_BITS-1:0] severe_area,
  input  logic [COUNT_BITS-1:0]      count,
  input  logic [PEAK_BITS-1:0]       peak,

  input  logic [1:0]                 rule_kind,
  input  logic [7:0]                 rule_value,
  input  logic                       rule_enabled,

  output logic                       vote
);

  localparam int PRODUCT_BITS = AREA_BITS + 8;

  typedef struct packed {
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [PRODUCT_BITS-1:0] a,
                                           input logic [PRODUCT_BITS-1:0] b,
                                           input logic [PRODUCT_BITS-1:0] c);
    carry_save_t result;
    logic [PRODUCT_BITS-2:0] majority;
    majority     = (a[PRODUCT_BITS-2:0] & b[PRODUCT_BITS-2:0])
                   | (a[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0])
                   | (b[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]);
    result.sum   = a ^ b ^ c;
    result.carry = {majority, 1'b0};
    return result;
  endfunction

  // ==========================================================================
  // Stage 1: rule value times object area in carry-save form
  // ==========================================================================

  // The top carry bit can be dropped at every step because the whole product
  // stays below 2**24, so no partial vector ever reaches bit 24.
  logic [7:0][PRODUCT_BITS-1:0] partial;
  carry_save_t                  level1_low;
  carry_save_t                  level1_high;
  carry_save_t                  level2_low;
  carry_save_t                  level2_high;
  carry_save_t                  level3;
  carry_save_t                  product;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_partial
    assign partial[bit_index] = rule_value[bit_index]
                                ? PRODUCT_BITS'(area) << bit_index
                                : '0;
  end

  assign level1_low  = compress(partial[0], partial[1], partial[2]);
  assign level1_high = compress(partial[3], partial[4], partial[5]);
  assign level2_low  = compress(level1_low.sum, level1_low.carry, level1_high.sum);
  assign level2_high = compress(level1_high.carry, partial[6], partial[7]);
  assign level3      = compress(level2_low.sum, level2_low.carry, level2_high.sum);
  assign product     = compress(level3.sum, level3.carry, level2_high.carry);

  logic                       ratio;
  logic                       small_fire;
  logic                       enabled;
  logic [CHILD_AREA_BITS-1:0] child_area;
  carry_save_t                product_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio        <= 1'b0;
      small_fire   <= 1'b0;
      enabled      <= 1'b0;
      child_area   <= '0;
      product_held <= '0;
    end else if (load) begin
      ratio        <= !rule_kind[1];
      enabled      <= rule_enabled;
      child_area   <= rule_kind[0] ? severe_area : defect_area;
      product_held <= product;
      if (rule_kind[0])
        small_fire <= peak > rule_value;
      else
        small_fire <= 8'(count) > rule_value;
    end
  end

  // ==========================================================================
  // Stage 2: child_area * 256 > product
  // ==========================================================================

  // lhs + ~sum + ~carry + 1 equals lhs - product - 1 + 2**25, so bit 25 of
  // the total is set exactly when lhs exceeds the product. The +1 rides in
  // the free low bit of the carry vector.
  logic [PRODUCT_BITS-1:0] scaled;
  logic [PRODUCT_BITS-1:0] inverse_sum;
  logic [PRODUCT_BITS-1:0] inverse_carry;
  logic [PRODUCT_BITS-1:0] final_sum;
  logic [PRODUCT_BITS:0]   final_carry;
  logic [PRODUCT_BITS+1:0] total;
  logic                    ratio_fire;

  assign scaled        = {child_area, 8'd0};
  assign inverse_sum   = ~product_held.sum;
  assign inverse_carry = ~product_held.carry;
  assign final_sum     = scaled ^ inverse_sum ^ inverse_carry;
  assign final_carry   = {(scaled & inverse_sum) | (scaled & inverse_carry)
                          | (inverse_sum & inverse_carry), 1'b1};
  assign total         = {2'b00, final_sum} + {1'b0, final_carry};
  assign ratio_fire    = total[PRODUCT_BITS+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      vote <= 1'b0;
    else
      vote <= enabled && (ratio ? ratio_fire : small_fire);
  end

endmodule

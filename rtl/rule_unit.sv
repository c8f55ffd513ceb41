// ============================================================================
// rule_unit.sv : one reject rule on the evaluated record
// ============================================================================
module rule_unit
  import labeler_pkg::*;
  import ccl_pkg::*;
(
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

  localparam int TOTAL_BITS = AREA_BITS + 10;
  localparam int DIGITS     = 4;

  // ==========================================================================
  // Ratio rules: child_area * 256 > V * A
  // ==========================================================================

  // V is recoded into radix-4 Booth digits, so V * A takes four partial
  // products of A or 2A and a fifth for bit 7. Each partial enters the sum
  // with the sign opposite to its digit, a negated one as its one's
  // complement, and the ones this leaves out are added back in the
  // correction word, except for the fifth partial. The total is therefore
  // child_area * 256 - V * A - 1, which is not negative exactly when the
  // rule fires. It lies within +-2**24, so 26 bits hold its sign.
  logic [9:0]                        recoded;
  logic [DIGITS-1:0][TOTAL_BITS-1:0] partial;
  logic [TOTAL_BITS-1:0]             top_partial;
  logic [TOTAL_BITS-1:0]             scaled;
  logic [TOTAL_BITS-1:0]             correction;

  assign recoded = {1'b0, rule_value, 1'b0};

  always_comb begin
    correction = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [TOTAL_BITS-1:0] magnitude;
      logic                  subtract;
      unique case (recoded[2*digit +: 3])
        3'b001, 3'b010: begin
          magnitude = TOTAL_BITS'(area);
          subtract  = 1'b1;
        end
        3'b011: begin
          magnitude = TOTAL_BITS'(area) << 1;
          subtract  = 1'b1;
        end
        3'b100: begin
          magnitude = TOTAL_BITS'(area) << 1;
          subtract  = 1'b0;
        end
        3'b101, 3'b110: begin
          magnitude = TOTAL_BITS'(area);
          subtract  = 1'b0;
        end
        default: begin
          magnitude = '0;
          subtract  = 1'b0;
        end
      endcase
      partial[digit] = (subtract ? ~magnitude : magnitude) << (2 * digit);
      correction[2*digit] = subtract;
    end
  end

  assign top_partial = ~(rule_value[7] ? TOTAL_BITS'(area) << 8 : TOTAL_BITS'(0));
  assign scaled      = TOTAL_BITS'({rule_kind == RULE_SEVERE_RATIO ? severe_area : defect_area, 8'd0});

  // Synthesis sums the seven terms in one carry-save tree.
  logic [TOTAL_BITS-1:0] total;

  assign total = scaled + partial[0] + partial[1] + partial[2] + partial[3]
                 + top_partial + correction;

  // ==========================================================================
  // Vote
  // ==========================================================================

  logic fire;

  always_comb begin
    unique case (rule_kind)
      RULE_DEFECT_RATIO,
      RULE_SEVERE_RATIO: fire = !total[TOTAL_BITS-1];
      RULE_COUNT_ABOVE:  fire = 8'(count) > rule_value;
      default:           fire = peak > rule_value;
    endcase
  end

  assign vote = rule_enabled && fire;

endmodule

// ============================================================================
// sram_port_rules.sv : port rules of the kit two-port SRAMs
// ============================================================================
`timescale 1ns / 1ps

module sram_port_rules #(
  parameter int ADDR_BITS = 9
) (
  // ---- Port A ----------------------------------------------------------------
  input logic                 A_CLK,
  input logic                 A_DLY,
  input logic                 A_MEN,
  input logic                 A_WEN,
  input logic                 A_REN,
  input logic [ADDR_BITS-1:0] A_ADDR,
  input logic                 A_BIST_EN,
  input logic                 A_BIST_MEN,
  input logic                 A_BIST_WEN,
  input logic                 A_BIST_REN,
  input logic [ADDR_BITS-1:0] A_BIST_ADDR,

  // ---- Port B ----------------------------------------------------------------
  input logic                 B_DLY,
  input logic                 B_MEN,
  input logic                 B_WEN,
  input logic                 B_REN,
  input logic [ADDR_BITS-1:0] B_ADDR,
  input logic                 B_BIST_EN,
  input logic                 B_BIST_MEN,
  input logic                 B_BIST_WEN,
  input logic                 B_BIST_REN,
  input logic [ADDR_BITS-1:0] B_BIST_ADDR
);

  // ==========================================================================
  // Pins sampled at the edge
  // ==========================================================================
  // Only a definite 1 counts, and a BIST_EN that is neither 0 nor 1 selects
  // no pin set, so unknown pins in a four-state run never fail a check.
  logic                 a_known;
  logic                 a_bist;
  logic                 a_men_high;
  logic                 a_access;
  logic                 a_write;
  logic [ADDR_BITS-1:0] a_address;
  logic                 b_known;
  logic                 b_bist;
  logic                 b_men_high;
  logic                 b_access;
  logic                 b_write;
  logic [ADDR_BITS-1:0] b_address;

  // ---- Start of a run --------------------------------------------------------
  // Registers start at random values in a netlist run, and a flop whose reset
  // is low from time zero clears only at its first clock edge. The pins are
  // judged from the eighth edge on, which every bench still spends in reset.
  localparam int SETTLE_EDGES = 8;

  int                   edges             = 0;
  bit                   judged;

  // ---- Previous edge ---------------------------------------------------------
  bit                   a_known_before    = 1'b0;
  bit                   a_bist_before     = 1'b0;
  bit                   a_men_high_before = 1'b0;
  bit                   b_known_before    = 1'b0;
  bit                   b_bist_before     = 1'b0;
  bit                   b_men_high_before = 1'b0;

  function automatic string operation(input logic write);
    return write ? "write" : "read";
  endfunction

  function automatic string pin_set(input logic bist);
    return bist ? "BIST" : "functional";
  endfunction

  // Both ports and their BIST clocks are on CLK in every wrapper, so the
  // A_CLK edge is the edge at which the macro samples all four pin sets.
  always @(posedge A_CLK) begin
    if (edges < SETTLE_EDGES)
      edges++;
    judged = edges >= SETTLE_EDGES;

    // pins in use on port A
    a_bist     = A_BIST_EN === 1'b1;
    a_known    = a_bist || A_BIST_EN === 1'b0;
    a_address  = a_bist ? A_BIST_ADDR : A_ADDR;
    a_access   = a_known && (a_bist ? A_BIST_MEN : A_MEN) === 1'b1
                 && ((a_bist ? A_BIST_WEN : A_WEN) === 1'b1 || (a_bist ? A_BIST_REN : A_REN) === 1'b1);
    a_write    = a_access && (a_bist ? A_BIST_WEN : A_WEN) === 1'b1;
    a_men_high = A_MEN === 1'b1 || A_BIST_MEN === 1'b1;

    // pins in use on port B
    b_bist     = B_BIST_EN === 1'b1;
    b_known    = b_bist || B_BIST_EN === 1'b0;
    b_address  = b_bist ? B_BIST_ADDR : B_ADDR;
    b_access   = b_known && (b_bist ? B_BIST_MEN : B_MEN) === 1'b1
                 && ((b_bist ? B_BIST_WEN : B_WEN) === 1'b1 || (b_bist ? B_BIST_REN : B_REN) === 1'b1);
    b_write    = b_access && (b_bist ? B_BIST_WEN : B_WEN) === 1'b1;
    b_men_high = B_MEN === 1'b1 || B_BIST_MEN === 1'b1;

    // one address on both ports with a write
    if (judged && a_access && b_access && (a_write || b_write) && !$isunknown({a_address, b_address})
        && a_address == b_address)
      $error("port A %s on its %s pins and port B %s on its %s pins, both at address %0d", operation(a_write),
             pin_set(a_bist), operation(b_write), pin_set(b_bist), a_address);

    // BIST_EN changes with MEN and BIST_MEN low on both edges
    if (judged && a_known && a_known_before && a_bist != a_bist_before && (a_men_high || a_men_high_before))
      $error("A_BIST_EN %s with A_MEN or A_BIST_MEN high on the edge before or after",
             a_bist ? "rose" : "fell");
    if (judged && b_known && b_known_before && b_bist != b_bist_before && (b_men_high || b_men_high_before))
      $error("B_BIST_EN %s with B_MEN or B_BIST_MEN high on the edge before or after",
             b_bist ? "rose" : "fell");

    // delay settings tied high
    if (A_DLY !== 1'b1 || B_DLY !== 1'b1)
      $error("A_DLY %b and B_DLY %b, both must be tied to 1", A_DLY, B_DLY);

    a_known_before    = a_known;
    a_bist_before     = a_bist;
    a_men_high_before = a_men_high;
    b_known_before    = b_known;
    b_bist_before     = b_bist;
    b_men_high_before = b_men_high;
  end

endmodule


// ============================================================================
// clock_mux.sv : test clock mux for the PCLK and SCK domains
// ============================================================================
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  // Kit cell, so that synthesis keeps one named mux on the clock path
  sg13g2_mux2_1 u_mux (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (muxed_clk)
  );

endmodule

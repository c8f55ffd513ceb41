// ============================================================================
// event_output_clock_buffer.sv : kit buffer carrying the divided event clock
// ============================================================================
module event_output_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  // A named kit cell gives the generated clock ECLK_DIV a fixed output pin
  // after the divider register.
  (* keep *)
  sg13g2_buf_4 u_buffer (
    .A (clk_in),
    .X (clk_out)
  );

endmodule

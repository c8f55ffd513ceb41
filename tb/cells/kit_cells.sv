// ============================================================================
// kit_cells.sv : functional models of the kit cells in the RTL
// ============================================================================
// The unit and pin testbenches use these in Verilator, because the PDK's own
// cell models do not build there.
module sg13g2_IOPadIn (input wire pad, output wire p2c); assign p2c = pad; endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadOut4mA (output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadIOVdd (); endmodule
module sg13g2_IOPadIOVss (); endmodule
module sg13g2_IOPadVdd (); endmodule
module sg13g2_IOPadVss (); endmodule
module sg13g2_buf_4 (output wire X, input wire A); assign X = A; endmodule
module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S); assign X = S ? A1 : A0; endmodule
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
// Preset wins over clear, and the clear acts again when the preset is released.
module sg13g2_sdfbbp_1 (output wire Q, output wire Q_N, input wire CLK, input wire D, input wire SCD, input wire SCE,
                        input wire SET_B, input wire RESET_B);
  logic state;
  wire  clear_only = ~RESET_B & SET_B;
  always @(posedge CLK or negedge SET_B or posedge clear_only)
    if (!SET_B)
      state <= 1'b1;
    else if (clear_only)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  assign Q   = state;
  assign Q_N = ~state;
endmodule

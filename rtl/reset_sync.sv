// ============================================================================
// reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic synced_reset_n
);

  logic stage_first;
  logic stage_last;

  // ---- Asynchronous assert, synchronous release ---------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last  <= stage_first;
    end
  end

  // ---- Test bypass --------------------------------------------------------
  // In test mode the reset comes straight from the RSTN pad, so that no scan
  // flip-flop controls another flip-flop's reset.
  assign synced_reset_n = test_mode ? test_reset_n : stage_last;

endmodule

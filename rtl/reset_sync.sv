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

  logic stage_reset_n;
  logic stage_first;
  logic stage_last;

  // ---- Test bypass --------------------------------------------------------
  // In test mode the stages and the output both take the RSTN pad. reset_n
  // may come from scan flip-flops (soft reset, CAM_EN), and shifting them
  // must not reset anything.
  assign stage_reset_n  = test_mode ? test_reset_n : reset_n;
  assign synced_reset_n = test_mode ? test_reset_n : stage_last;

  // ---- Asynchronous assert, synchronous release ---------------------------
  always_ff @(posedge clk or negedge stage_reset_n) begin
    if (!stage_reset_n) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last  <= stage_first;
    end
  end

endmodule

// ============================================================================
// sram_2p_256x32.sv : node table macro wrapper, read A, write B
// ============================================================================
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_mode,

  // ---- Functional read, port A ---------------------------------------------
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  // ---- Functional write, port B --------------------------------------------
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,

  // ---- BIST pins -----------------------------------------------------------
  input  logic        bist_enable,
  input  logic        bist_a_select,
  input  logic        bist_a_write,
  input  logic        bist_a_read,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_data,
  input  logic        bist_b_select,
  input  logic        bist_b_write,
  input  logic        bist_b_read,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_data,
  output logic [31:0] port_b_data
);

  logic a_select;
  logic b_select;
  logic bist_a_enable;
  logic bist_b_enable;

  // In test mode every port stays deselected, because the scan chains move
  // BIST_EN under the macro and the kit allows no BIST_EN change while MEN or
  // BIST_MEN is high.
  assign a_select      = read_enable && !test_mode;
  assign b_select      = write_enable && !test_mode;
  assign bist_a_enable = bist_a_select && !test_mode;
  assign bist_b_enable = bist_b_select && !test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_select),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_data),
    .A_BIST_BM   (32'hFFFF_FFFF),
    .B_CLK       (clk),
    .B_MEN       (b_select),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_data),
    .B_BM        (write_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (bist_b_read),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_data),
    .B_BIST_BM   (32'hFFFF_FFFF)
  );

  // The macro has no collision logic, so a same-address read and write in
  // one cycle would return undefined data.
  always_ff @(posedge clk) begin
    assert (!(read_enable && write_enable && read_addr == write_addr));
  end

endmodule

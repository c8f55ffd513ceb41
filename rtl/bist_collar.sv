// ============================================================================
// bist_collar.sv : per-macro March driver and sticky compare
// ============================================================================
module bist_collar
  import labeler_pkg::*;
#(
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // ---- Broadcast command -----------------------------------------------------
  input  logic                 bist_en,
  input  logic [1:0]           bist_op,
  input  logic                 bist_port,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  input  logic                 bist_inject,

  // ---- Macro BIST pins -------------------------------------------------------
  output logic                 macro_bist_enable,
  output logic                 a_select,
  output logic                 a_write,
  output logic                 a_read,
  output logic [ADDR_BITS-1:0] a_addr,
  output logic [31:0]          a_data,
  output logic                 b_select,
  output logic                 b_write,
  output logic                 b_read,
  output logic [ADDR_BITS-1:0] b_addr,
  output logic [31:0]          b_data,
  input  logic [31:0]          a_dout,
  input  logic [31:0]          b_dout,

  output logic                 fail
);

  logic       collar_clk;
  logic       enable_q;
  logic [1:0] op_q;
  logic       port_q;
  logic [8:0] addr_q;
  logic       data_q;
  logic       inject_q;
  logic       access_q;
  logic       read_issued_q;
  logic       read_port_q;
  logic       read_expect_q;
  logic       check_q;
  logic       check_expect_q;
  logic [31:0] dout_q;
  logic       collar_busy;

  // ---- Clock gate ------------------------------------------------------------
  // The collar runs only around a BIST run and while a clear is pending.
  assign collar_busy = bist_en | bist_clear | enable_q | read_issued_q | check_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (collar_busy),
    .test_enable (test_mode),
    .gated_clk   (collar_clk)
  );

  // ---- Command register ------------------------------------------------------
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      op_q     <= BIST_IDLE;
      port_q   <= 1'b0;
      addr_q   <= '0;
      data_q   <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      enable_q <= bist_en;
      op_q     <= bist_en ? bist_op : BIST_IDLE;
      port_q   <= bist_port;
      addr_q   <= bist_addr;
      data_q   <= bist_data;
      inject_q <= bist_inject;
    end
  end

  // The 256-word macros ignore the upper half of the March address range.
  if (ADDR_BITS == 9) begin : g_full_range
    assign access_q = enable_q && (op_q != BIST_IDLE);
  end else begin : g_half_range
    assign access_q = enable_q && (op_q != BIST_IDLE) && !addr_q[8];
  end

  // ---- Macro pins ------------------------------------------------------------
  assign macro_bist_enable = enable_q;
  assign a_select = access_q && !port_q;
  assign a_write  = op_q == BIST_WRITE;
  assign a_read   = op_q == BIST_READ;
  assign a_addr   = addr_q[ADDR_BITS-1:0];
  assign a_data   = {32{data_q}};
  assign b_select = access_q && port_q;
  assign b_write  = op_q == BIST_WRITE;
  assign b_read   = op_q == BIST_READ;
  assign b_addr   = addr_q[ADDR_BITS-1:0];
  assign b_data   = {32{data_q}};

  // ---- Read data capture and compare -----------------------------------------
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q  <= 1'b0;
      read_port_q    <= 1'b0;
      read_expect_q  <= 1'b0;
      check_q        <= 1'b0;
      check_expect_q <= 1'b0;
      dout_q         <= '0;
      fail           <= 1'b0;
    end else begin
      read_issued_q  <= access_q && (op_q == BIST_READ);
      read_port_q    <= port_q;
      read_expect_q  <= data_q ^ inject_q;
      check_q        <= read_issued_q;
      check_expect_q <= read_expect_q;
      dout_q         <= read_port_q ? b_dout : a_dout;
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (check_q && (dout_q != {32{check_expect_q}})) begin
        fail <= 1'b1;
      end
    end
  end

endmodule

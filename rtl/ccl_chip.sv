// ============================================================================
// ccl_chip.sv : chip top with pad ring, clocks, resets and datapath
// ============================================================================
module ccl_chip (
  // ---- North: core clock, reset, SPI --------------------------------------
  input  logic        CLK,
  input  logic        RSTN,
  input  logic        SCK,
  input  logic        CSN,
  input  logic        MOSI,
  output logic        MISO,
  output logic        IRQ,

  // ---- West: camera --------------------------------------------------------
  input  logic        PCLK,
  input  logic        LVAL,
  input  logic [7:0]  D,

  // ---- East: reject events ------------------------------------------------
  output logic        ECLK,
  output logic        ESTB,
  output logic [11:0] ED,

  // ---- South: test ---------------------------------------------------------
  input  logic        TEST_MODE,
  input  logic        SCAN_EN,
  input  logic [3:0]  SCAN_IN,
  output logic [3:0]  SCAN_OUT
);
endmodule

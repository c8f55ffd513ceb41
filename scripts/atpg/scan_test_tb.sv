// ============================================================================
// scan_test_tb.sv : apply stuck-at patterns to the chip netlist
// ============================================================================
`timescale 1ns/1ps

module scan_test_tb;

  `include "scan_test.svh"

  localparam real PERIOD = 40.0;

  logic                  clock;
  logic                  test_mode;
  logic                  scan_enable;
  logic                  reset_n;
  logic [CHAINS-1:0]     scan_in;
  wire  [CHAINS-1:0]     scan_out;
  logic [APPLIED-1:0]    applied;
  wire  [OBSERVED-1:0]   observed;

  wire  [7:0]            pin_D;
  wire                   pin_LVAL;
  wire                   pin_CSN;
  wire                   pin_MOSI;
  wire  [11:0]           pin_ED;
  wire                   pin_ECLK;
  wire                   pin_ESTB;
  wire                   pin_MISO;
  wire                   pin_IRQ;

  `include "scan_test_ports.svh"

  ccl_chip dut (
    .CLK       (clock),
    .PCLK      (1'b0),
    .SCK       (1'b0),
    .RSTN      (reset_n),
    .TEST_MODE (test_mode),
    .SCAN_EN   (scan_enable),
    .SCAN_IN   (scan_in),
    .SCAN_OUT  (scan_out),
    .D         (pin_D),
    .LVAL      (pin_LVAL),
    .CSN       (pin_CSN),
    .MOSI      (pin_MOSI),
    .ED        (pin_ED),
    .ECLK      (pin_ECLK),
    .ESTB      (pin_ESTB),
    .MISO      (pin_MISO),
    .IRQ       (pin_IRQ)
  );

  initial clock = 1'b0;
  always #(PERIOD / 2) clock = !clock;

  logic [CHAINS-1:0]           load_bits   [0:(PATTERNS + 1) * LONGEST - 1];
  logic [CHAINS-1:0]           unload_bits [0:PATTERNS * LONGEST - 1];
  logic [CHAINS-1:0]           unload_care [0:PATTERNS * LONGEST - 1];
  logic [APPLIED+OBSERVED-1:0] capture     [0:PATTERNS - 1];
  logic [APPLIED+OBSERVED-1:0] capture_care[0:PATTERNS - 1];
  logic [APPLIED-1:0]          applied_care;
  logic [OBSERVED-1:0]         expected;
  logic [OBSERVED-1:0]         expected_care;
  int                          compared;
  int                          mismatches;
  int                          differing [0:PATTERNS - 1];

  // Inputs change a quarter period after the falling edge, when a lockup
  // latch at a chain end has settled, as the scan shift check does.
  task automatic step();
    @(negedge clock);
    #(PERIOD / 4);
  endtask

  task automatic check(input logic actual, input logic wanted, input logic cared, input int pattern,
                       input string where);
    if (!cared) return;
    compared++;
    if (actual !== wanted) begin
      if (mismatches < 10) $display("scan_test: pattern %0d %s is %b, expected %b", pattern, where, actual, wanted);
      mismatches++;
      differing[pattern]++;
    end
  endtask

  initial begin
    $readmemb("load.mem", load_bits);
    $readmemb("unload.mem", unload_bits);
    $readmemb("unload_care.mem", unload_care);
    $readmemb("capture.mem", capture);
    $readmemb("capture_care.mem", capture_care);
    compared    = 0;
    mismatches  = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) differing[pattern] = 0;
    test_mode   = 1'b1;
    reset_n     = 1'b1;
    scan_enable = 1'b1;
    scan_in     = '0;
    applied     = '0;

    // ---- First load ----------------------------------------------------------
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      step();
      scan_in = load_bits[cycle];
    end

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      // ---- Capture -----------------------------------------------------------
      step();
      scan_enable = 1'b0;
      {applied, expected} = capture[pattern];
      {applied_care, expected_care} = capture_care[pattern];
      #(PERIOD / 8);
      for (int bit_index = 0; bit_index < OBSERVED; bit_index++)
        check(observed[bit_index], expected[bit_index], expected_care[bit_index], pattern,
              $sformatf("output %0d", bit_index));

      // ---- Unload beside the next load -----------------------------------------
      step();
      scan_enable = 1'b1;
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        if (cycle > 0) step();
        for (int chain = 0; chain < CHAINS; chain++)
          check(scan_out[chain], unload_bits[pattern * LONGEST + cycle][chain],
                unload_care[pattern * LONGEST + cycle][chain], pattern, $sformatf("chain %0d bit %0d", chain, cycle));
        scan_in = load_bits[(pattern + 1) * LONGEST + cycle];
      end
    end

    // ---- Verdict -------------------------------------------------------------
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      if (differing[pattern] != 0) $display("scan_test: pattern %0d differs in %0d bits", pattern, differing[pattern]);
    if (compared == 0) begin
      $display("FAIL scan_test: no expected bit was compared");
      $fatal(1, "scan_test: nothing compared");
    end else if (mismatches == 0) begin
      $display("PASS scan_test: %0d patterns, %0d expected bits match", PATTERNS, compared);
      $finish;
    end else begin
      $display("FAIL scan_test: %0d of %0d expected bits differ in %0d patterns", mismatches, compared, PATTERNS);
      $fatal(1, "scan_test: responses differ");
    end
  end

endmodule

// ============================================================================
// spi_reset_tb.sv : SPI port testbench for RSTN during frames
// ============================================================================

module spi_reset_tb;

  import ccl_pkg::*;

  localparam real CLK_HALF_NS = 4.348;
  localparam real SCK_HALF_NS = 40.0;
  localparam real SLOW_HALF_NS = 80.0;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        sck = 1'b0;
  logic        rst_n;
  logic        pin_reset_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        csn = 1'b1;
  logic        mosi = 1'b0;
  logic        miso;

  logic        bus_write;
  logic [6:0]  bus_address;
  logic [15:0] bus_write_data;
  logic [15:0] bus_read_data;

  always #(CLK_HALF_NS) clk = ~clk;

  reset_sync u_clk_reset (
    .clk            (clk),
    .reset_n        (pin_reset_n),
    .test_mode      (test_mode),
    .test_reset_n   (pin_reset_n),
    .synced_reset_n (rst_n)
  );

  spi_port u_spi_port (
    .sck            (sck),
    .pin_reset_n    (pin_reset_n),
    .test_mode      (test_mode),
    .csn            (csn),
    .mosi           (mosi),
    .miso           (miso),
    .clk            (clk),
    .rst_n          (rst_n),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  // ---- Register model -----------------------------------------------------
  // Every address holds 16 bits, cleared by the CLK-domain reset.
  logic [15:0] registers [128];
  int          writes_seen = 0;
  logic [6:0]  last_write_address;
  logic [15:0] last_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (registers[index])
        registers[index] <= '0;
    end else if (bus_write) begin
      registers[bus_address] <= bus_write_data;
      writes_seen            <= writes_seen + 1;
      last_write_address     <= bus_address;
      last_write_data        <= bus_write_data;
    end
  end

  assign bus_read_data = registers[bus_address];

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    failures++;
  endtask

  // ---- Host side ----------------------------------------------------------
  // MOSI moves at SCK falling and MISO is taken at SCK rising.
  task automatic clock_bits(input logic [31:0] word, input int bits, input real half,
                            output logic [31:0] received);
    received = '0;
    for (int position = bits - 1; position >= 0; position--) begin
      mosi = word[position];
      #(half);
      received[position] = miso;
      sck = 1'b1;
      #(half);
      sck = 1'b0;
    end
    mosi = 1'b0;
  endtask

  task automatic frame(input logic [31:0] word, output logic [31:0] received);
    csn = 1'b0;
    clock_bits(word, 32, SCK_HALF_NS, received);
    #(SCK_HALF_NS);
    csn = 1'b1;
    #(SCK_HALF_NS);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] received;
    frame({1'b0, address, 24'h000000}, received);
    value = received[15:0];
  endtask

  task automatic expect_register(input string name, input logic [6:0] address,
                                 input logic [15:0] expected);
    logic [15:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: address %02h reads %04h, expected %04h", name, address, value, expected));
  endtask

  task automatic expect_no_write(input string name, input int writes_before);
    repeat (16) @(posedge clk);
    if (writes_seen != writes_before)
      fail($sformatf("%s: the aborted frame wrote %04h to address %02h", name, last_write_data,
                     last_write_address));
  endtask

  // Reset pulse that starts and ends with SCK low and CSN as the host left it.
  task automatic pulse_reset(input real low_ns);
    pin_reset_n = 1'b0;
    #(low_ns);
    pin_reset_n = 1'b1;
  endtask

  // A later frame must work, so an abort is not mistaken for a dead port.
  task automatic expect_recovery(input string name, input logic [6:0] address, input logic [15:0] data);
    logic [31:0] received;
    int          writes_before;
    writes_before = writes_seen;
    frame({1'b1, address, 8'h00, data}, received);
    repeat (16) @(posedge clk);
    if (writes_seen != writes_before + 1 || last_write_address != address || last_write_data != data)
      fail($sformatf("%s: the next frame did not write %04h to address %02h", name, data, address));
    expect_register(name, address, data);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Frame cut by RSTN after its 8th bit, one SCK cycle in reset, and 32 more
  // cycles after the release with CSN low throughout.
  task automatic reset_in_frame();
    logic [31:0] received;
    int          writes_before;
    writes_before = writes_seen;
    csn = 1'b0;
    clock_bits(32'h8400_01FF >> 24, 8, SLOW_HALF_NS, received);
    #20;
    pin_reset_n = 1'b0;
    #60;
    sck = 1'b1;
    #(SLOW_HALF_NS);
    sck = 1'b0;
    #20;
    pin_reset_n = 1'b1;
    #60;
    clock_bits(32'h8800_0155, 32, SLOW_HALF_NS, received);
    #(SLOW_HALF_NS);
    csn = 1'b1;
    #(SLOW_HALF_NS);
    expect_no_write("reset in frame", writes_before);
    expect_register("reset in frame", REG_THRESH_OBJECT, 16'h0000);
    expect_register("reset in frame", REG_IRQ_ENABLE, 16'h0000);
    expect_recovery("reset in frame", REG_THRESH_OBJECT, 16'h0042);
  endtask

  // CSN falls while RSTN is low, and the whole frame is clocked after the
  // release.
  task automatic frame_started_in_reset();
    logic [31:0] received;
    int          writes_before;
    pin_reset_n = 1'b0;
    #100;
    csn = 1'b0;
    #100;
    pin_reset_n = 1'b1;
    writes_before = writes_seen;
    #(SCK_HALF_NS);
    clock_bits({1'b1, REG_THRESH_DEFECT, 8'h00, 16'h00A5}, 32, SCK_HALF_NS, received);
    #(SCK_HALF_NS);
    csn = 1'b1;
    #(SCK_HALF_NS);
    expect_no_write("frame started in reset", writes_before);
    expect_register("frame started in reset", REG_THRESH_DEFECT, 16'h0000);
    expect_recovery("frame started in reset", REG_THRESH_DEFECT, 16'h0077);
  endtask

  // CSN falls, RSTN pulses before the first SCK edge, and the frame follows.
  task automatic reset_before_first_edge();
    logic [31:0] received;
    int          writes_before;
    writes_before = writes_seen;
    csn = 1'b0;
    #30;
    pulse_reset(50);
    #30;
    clock_bits({1'b1, REG_THRESH_SEVERE, 8'h00, 16'h005A}, 32, SCK_HALF_NS, received);
    #(SCK_HALF_NS);
    csn = 1'b1;
    #(SCK_HALF_NS);
    expect_no_write("reset before first edge", writes_before);
    expect_register("reset before first edge", REG_THRESH_SEVERE, 16'h0000);
    expect_recovery("reset before first edge", REG_THRESH_SEVERE, 16'h0066);
  endtask

  // RSTN rises close to an SCK rising edge in the middle of a frame, from
  // 2 ns before to 2 ns after it.
  task automatic release_next_to_edge(input real offset_ns);
    logic [31:0] received;
    int          writes_before;
    writes_before = writes_seen;
    csn = 1'b0;
    clock_bits(32'h8B00_0000, 12, SCK_HALF_NS, received);
    pin_reset_n = 1'b0;
    clock_bits(32'h0000_0000, 2, SCK_HALF_NS, received);
    mosi = 1'b1;
    #(SCK_HALF_NS - 2.0);
    if (offset_ns < 0.0) begin
      #(2.0 + offset_ns);
      pin_reset_n = 1'b1;
      #(-offset_ns);
      sck = 1'b1;
      #(SCK_HALF_NS);
    end else begin
      #2.0;
      sck = 1'b1;
      #(offset_ns);
      pin_reset_n = 1'b1;
      #(SCK_HALF_NS - offset_ns);
    end
    sck = 1'b0;
    clock_bits(32'h8B00_0F0F, 32, SCK_HALF_NS, received);
    #(SCK_HALF_NS);
    csn = 1'b1;
    #(SCK_HALF_NS);
    expect_no_write($sformatf("release %0.1f ns from an SCK edge", offset_ns), writes_before);
  endtask

  // CSN high through RSTN, and the first frame starts one CLK cycle after
  // the release.
  task automatic first_frame_after_reset();
    logic [31:0] received;
    int          writes_before;
    pin_reset_n = 1'b0;
    #200;
    pin_reset_n = 1'b1;
    #(2.0 * CLK_HALF_NS);
    writes_before = writes_seen;
    frame({1'b1, REG_REJECT_MASK, 8'h00, 16'h0009}, received);
    repeat (16) @(posedge clk);
    if (writes_seen != writes_before + 1 || last_write_address != REG_REJECT_MASK
        || last_write_data != 16'h0009)
      fail("first frame after reset: the write did not land");
    expect_register("first frame after reset", REG_REJECT_MASK, 16'h0009);
  endtask

  // In test mode CSN does not reset the frame logic, so a frame clocked with
  // CSN high still writes.
  task automatic test_mode_frame();
    logic [31:0] received;
    int          writes_before;
    test_mode = 1'b1;
    pin_reset_n = 1'b0;
    #100;
    pin_reset_n = 1'b1;
    #100;
    writes_before = writes_seen;
    clock_bits({1'b1, REG_RULE_BASE, 8'h00, 16'h8123}, 32, SCK_HALF_NS, received);
    repeat (16) @(posedge clk);
    if (writes_seen != writes_before + 1 || last_write_address != REG_RULE_BASE
        || last_write_data != 16'h8123)
      fail("test mode: a frame with CSN high did not write");
    #100;
    test_mode = 1'b0;
    #100;
    expect_register("test mode", REG_RULE_BASE, 16'h8123);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    #100;
    pin_reset_n = 1'b1;
    #100;

    reset_in_frame();
    frame_started_in_reset();
    reset_before_first_edge();
    for (real offset = -2.0; offset <= 2.0; offset += 0.5)
      release_next_to_edge(offset);
    first_frame_after_reset();
    test_mode_frame();

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks", failures);
    $finish;
  end

endmodule

// ============================================================================
// chip_smoke_tb.sv : chip-level smoke test of SPI, camera, events, BIST
// ============================================================================
module chip_smoke_tb;

  import ccl_pkg::*;
  import labeler_pkg::*;

  localparam real CLK_HALF_NS  = 4.348;
  localparam real PCLK_HALF_NS = 6.25;
  localparam real SCK_HALF_NS  = 40.0;
  localparam real CLK_NS       = 2 * CLK_HALF_NS;

  // ==========================================================================
  // Chip and pins
  // ==========================================================================

  logic        clk_pin   = 1'b0;
  logic        pclk_pin  = 1'b0;
  logic        rstn      = 1'b0;
  logic        sck       = 1'b0;
  logic        csn       = 1'b1;
  logic        mosi      = 1'b0;
  logic        miso;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        lval      = 1'b0;
  logic [7:0]  pixel     = 8'd0;
  logic        eclk;
  logic        estb;
  logic [11:0] ed;
  logic [3:0]  scan_out;

  always #(CLK_HALF_NS) clk_pin = ~clk_pin;
  always #(PCLK_HALF_NS) pclk_pin = ~pclk_pin;

  ccl_chip dut (
    .CLK       (clk_pin),
    .RSTN      (rstn),
    .SCK       (sck),
    .CSN       (csn),
    .MOSI      (mosi),
    .MISO      (miso),
    .IRQ       (irq),
    .PCLK      (pclk_pin),
    .LVAL      (lval),
    .D         (pixel),
    .ECLK      (eclk),
    .ESTB      (estb),
    .ED        (ed),
    .TEST_MODE (test_mode),
    .SCAN_EN   (1'b0),
    .SCAN_IN   (4'b0000),
    .SCAN_OUT  (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s", what);
    end
  endtask

  always @(posedge clk_pin)
    if (rstn && !test_mode)
      check(scan_out == 4'b0000, "SCAN_OUT not low in functional mode");

  // In test mode no reset synchronizer stage may be reset while RSTN is high
  int stages_cleared = 0;
  always @(posedge clk_pin)
    if (test_mode && rstn
        && !(dut.u_datapath_reset.stage_first && dut.u_datapath_reset.stage_last
             && dut.u_pclk_reset.stage_first && dut.u_pclk_reset.stage_last
             && dut.datapath_rst_n && dut.pclk_rst_n))
      stages_cleared++;

  // In test mode MISO leaves a copy taken on the rising edge of CLK
  int miso_changes = 0;
  always @(miso)
    if (test_mode && rstn) begin
      miso_changes++;
      check(clk_pin == 1'b1, "MISO changed while CLK was low in test mode");
    end

  // ---- Event receiver on ECLK rising --------------------------------------
  int          events = 0;
  logic [10:0] event_xmin [$];
  logic [10:0] event_xmax [$];
  logic        beat_second = 1'b0;
  logic [10:0] beat_xmin;

  always @(posedge eclk) begin
    if (estb && !beat_second) begin
      check(ed[11] == 1'b1, "first beat without its marker bit");
      beat_xmin   = ed[10:0];
      beat_second = 1'b1;
    end else if (estb) begin
      check(ed[11] == 1'b0, "second beat with the marker bit");
      event_xmin.push_back(beat_xmin);
      event_xmax.push_back(ed[10:0]);
      events++;
      beat_second = 1'b0;
    end else begin
      check(!beat_second, "event cut after its first beat");
      check(ed == 12'h000, "ED not zero while idle");
    end
  end

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================

  task automatic spi_frame(input logic [31:0] frame_out, output logic [31:0] frame_in);
    frame_in = '0;
    csn = 1'b0;
    for (int index = 0; index < 32; index++) begin
      mosi = frame_out[31 - index];
      #(SCK_HALF_NS);
      sck = 1'b1;
      frame_in[31 - index] = miso;
      #(SCK_HALF_NS);
      sck = 1'b0;
    end
    #(SCK_HALF_NS);
    csn = 1'b1;
    #(2 * SCK_HALF_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] frame_in;
    spi_frame({1'b1, address, 8'h00, data}, frame_in);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] frame_in;
    spi_frame({1'b0, address, 8'h00, 16'h0000}, frame_in);
    check(frame_in[31:16] == 16'h0000, "MISO not low in the command and turnaround bytes");
    data = frame_in[15:0];
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    spi_read(address, data);
    check(data == expected, $sformatf("%s: read 0x%04h from 0x%02h, expected 0x%04h", what, data, address, expected));
  endtask

  // ==========================================================================
  // Camera
  // ==========================================================================

  // Pixels change 3 ns after PCLK rises, inside the input budget.
  task automatic camera_line(input int object_start, input int object_end, input int defect_start,
                             input int defect_end);
    for (int x = 0; x < LINE_PIXELS; x++) begin
      @(posedge pclk_pin);
      #(3.0);
      lval = 1'b1;
      if (x >= defect_start && x <= defect_end)
        pixel = 8'd200;
      else if (x >= object_start && x <= object_end)
        pixel = 8'd120;
      else
        pixel = 8'd10;
    end
    @(posedge pclk_pin);
    #(3.0);
    lval  = 1'b0;
    pixel = 8'd0;
    repeat (52) @(posedge pclk_pin);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  realtime     start_time;
  logic [15:0] data;
  int          bist_cycles;
  int          eclk_edges;

  initial begin
    // ---- Reset, first write in the first CLK cycle after RSTN rises -------
    #(200);
    @(negedge clk_pin);
    rstn = 1'b1;
    @(negedge clk_pin);
    spi_write(REG_THRESH_OBJECT, 16'h0064);
    expect_read(REG_THRESH_OBJECT, 16'h0064, "THRESH_OBJECT after reset");
    expect_read(REG_ID, CHIP_ID, "ID");

    // ---- ECLK runs at CLK/2 -----------------------------------------------
    eclk_edges = 0;
    fork
      repeat (200) @(posedge clk_pin);
      forever @(posedge eclk) eclk_edges++;
    join_any
    disable fork;
    check(eclk_edges >= 99 && eclk_edges <= 101, $sformatf("%0d ECLK periods in 200 CLK cycles", eclk_edges));

    // ---- CAM_EN -----------------------------------------------------------
    expect_read(REG_STATUS, 16'h0000, "STATUS before CAM_EN");
    spi_write(REG_CONTROL, 16'h0001);
    #(500);
    expect_read(REG_STATUS, 16'h0020, "STATUS after CAM_EN");

    // ---- One rejected object ----------------------------------------------
    spi_write(REG_THRESH_DEFECT, 16'h0096);
    spi_write(REG_THRESH_SEVERE, 16'h00F0);
    spi_write(REG_RULE_BASE, 16'h0000);
    spi_write(REG_REJECT_MASK, 16'h0001);
    spi_write(REG_IRQ_ENABLE, 16'((1 << IRQ_BIST_DONE) | (1 << IRQ_BIST_REFUSED)));
    camera_line(-1, -1, -1, -1);
    camera_line(100, 120, -1, -1);
    camera_line(100, 120, 108, 112);
    camera_line(100, 120, -1, -1);
    camera_line(-1, -1, -1, -1);
    camera_line(-1, -1, -1, -1);
    #(5000);
    expect_read(REG_COUNTER_BASE + 7'(CNT_LINES), 16'd6, "LINES");
    expect_read(REG_COUNTER_BASE + 7'(CNT_OBJECTS), 16'd1, "OBJECTS");
    expect_read(REG_COUNTER_BASE + 7'(CNT_REJECTS), 16'd1, "REJECTS");
    check(events == 1, $sformatf("%0d events, expected 1", events));
    if (events >= 1)
      check(event_xmin[0] == 11'd100 && event_xmax[0] == 11'd120,
            $sformatf("event extent %0d..%0d", event_xmin[0], event_xmax[0]));

    // ---- BIST, clean ------------------------------------------------------
    // The write takes effect about 40 ns after the 32nd SCK rise, and IRQ rises
    // two cycles after STATUS.BIST_DONE, so the figure errs high by two cycles.
    spi_write(REG_CONTROL, 16'h0005);
    start_time = $realtime - 3 * SCK_HALF_NS;
    @(posedge irq);
    bist_cycles = int'(($realtime - start_time) / CLK_NS);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    check(bist_cycles <= 16000, "BIST over 16,000 cycles");
    expect_read(REG_STATUS, 16'h002C, "STATUS after BIST");
    expect_read(REG_BIST_FAIL, 16'h0000, "BIST_FAIL, 12 clean macros");
    spi_read(REG_IRQ_STATUS, data);
    check(data[IRQ_BIST_DONE] && !data[IRQ_BIST_REFUSED], $sformatf("IRQ_STATUS 0x%04h after BIST", data));
    spi_write(REG_IRQ_STATUS, 16'hFFFF);

    // ---- BIST with an injected fail on macro 7 ----------------------------
    spi_write(REG_BIST_INJECT, 16'h0017);
    spi_write(REG_CONTROL, 16'h0005);
    @(posedge irq);
    expect_read(REG_STATUS, 16'h0024, "STATUS after an injected fail");
    expect_read(REG_BIST_FAIL, 16'h0080, "BIST_FAIL with macro 7 injected");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    spi_write(REG_BIST_INJECT, 16'h0000);

    // ---- Labeling works after BIST ----------------------------------------
    camera_line(-1, -1, -1, -1);
    camera_line(300, 340, 310, 311);
    camera_line(-1, -1, -1, -1);
    #(5000);
    check(events == 2, $sformatf("%0d events after BIST, expected 2", events));
    if (events >= 2)
      check(event_xmin[1] == 11'd300 && event_xmax[1] == 11'd340,
            $sformatf("event extent %0d..%0d after BIST", event_xmin[1], event_xmax[1]));

    // ---- Test mode: SPI shifts on CLK with CSN high ----------------------
    // A read frame shows the MISO edge. Test mode is then left for a cycle,
    // so that CSN clears the frame, and a write frame sets SOFT_RESET and
    // clears CAM_EN, which must not reset any flip-flop in test mode.
    @(negedge clk_pin);
    test_mode = 1'b1;
    for (int index = 0; index < 32; index++) begin
      mosi = 32'({1'b0, REG_ID, 8'h00, 16'h0000}) >> (31 - index);
      @(negedge clk_pin);
    end
    check(miso_changes > 0, "MISO did not change in a read frame in test mode");
    test_mode = 1'b0;
    @(negedge clk_pin);
    test_mode = 1'b1;
    for (int index = 0; index < 32; index++) begin
      mosi = 32'({1'b1, REG_CONTROL, 8'h00, 16'h0002}) >> (31 - index);
      @(negedge clk_pin);
    end
    repeat (40) @(negedge clk_pin);
    check(stages_cleared == 0, $sformatf("reset synchronizers cleared for %0d cycles in test mode", stages_cleared));
    test_mode = 1'b0;
    #(500);
    expect_read(REG_CONTROL, 16'h0000, "CONTROL written by the frame shifted in test mode");
    expect_read(REG_STATUS, 16'h0004, "STATUS after CAM_EN cleared in test mode");
    spi_write(REG_CONTROL, 16'h0001);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // ---- Watchdog -----------------------------------------------------------
  initial begin
    #(2_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

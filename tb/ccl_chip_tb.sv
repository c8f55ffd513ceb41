// ============================================================================
// ccl_chip_tb.sv : self-checking chip testbench driven by case files
// ============================================================================
`timescale 1ns / 1ps

module ccl_chip_tb;

  import ccl_pkg::RULE_COUNT;

  // ==========================================================================
  // Constants
  // ==========================================================================
  // sizes
  localparam int  LINE_PIXELS       = 2048;
  localparam int  MAX_LINE_PIXELS   = 4095;
  localparam int  MAX_LINES         = 1024;
  localparam int  MAX_WORDS         = 4096;
  localparam int  MAX_EVENTS        = 8192;
  localparam int  COUNTERS          = 13;
  localparam int  RESULT_SLOTS      = 256;

  // port timing, ns
  localparam real SCK_HALF          = 40.0;
  localparam real PIXEL_DELAY       = 3.3;
  localparam real PCLK_OFFSET       = 1.1;

  // waits, CLK cycles
  localparam int  RESET_CYCLES      = 16;
  localparam int  DRAIN_CYCLES      = 4000;
  localparam int  BIST_POLL_LIMIT   = 40000;
  localparam int  WRITE_SETTLE      = 12;
  localparam int  SOFT_RESET_WINDOW = 48;

  // March C- phases, CLK cycles. Each port takes ten operations on each of
  // 512 addresses, and a TEST_MODE window covers the middle 80% of one port's
  // phase, so entry, drain and exit move neither end out of that phase.
  localparam int  MARCH_PORT_CYCLES = 10 * 512;
  localparam int  WINDOW_LEAD       = MARCH_PORT_CYCLES / 10;
  localparam int  WINDOW_CYCLES     = MARCH_PORT_CYCLES * 8 / 10;

  // action kinds of the header
  localparam int  ACTION_SPI_WRITE   = 1;
  localparam int  ACTION_SPI_CHECK   = 2;
  localparam int  ACTION_RSTN_PULSE  = 3;
  localparam int  ACTION_CSN_CUT     = 4;
  localparam int  ACTION_WAIT_BIST   = 5;
  localparam int  ACTION_PAUSE       = 6;
  localparam int  ACTION_LINE_LENGTH = 7;
  localparam int  ACTION_TEST_FRAME  = 8;

  // SPI frame kinds
  localparam logic [2:0] FRAME_WRITE       = 3'd0;
  localparam logic [2:0] FRAME_CHECK       = 3'd1;
  localparam logic [2:0] FRAME_READ        = 3'd2;
  localparam logic [2:0] FRAME_CUT         = 3'd3;

  // register map
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS    = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE    = 7'h04;
  localparam logic [6:0] REG_BIST_FAIL     = 7'h05;
  localparam logic [6:0] REG_BIST_INJECT   = 7'h06;
  localparam logic [6:0] REG_THRESH_OBJECT = 7'h08;
  localparam logic [6:0] REG_THRESH_SEVERE = 7'h0A;
  localparam logic [6:0] REG_REJECT_MASK   = 7'h0B;
  localparam logic [6:0] REG_RULE_BASE     = 7'h10;
  localparam logic [6:0] REG_COUNTER_BASE  = 7'h20;

  // ID value and the cut read of it
  localparam logic [15:0] CHIP_ID           = 16'hCC10;
  localparam int          ID_CUT_BITS       = 17;

  // STATUS bits
  localparam int  STATUS_BIST_BUSY    = 1;
  localparam int  STATUS_BIST_DONE    = 2;
  localparam int  STATUS_BIST_PASS    = 3;
  localparam int  STATUS_BIST_REFUSED = 4;

  // TEST_MODE windows of a BIST wait
  localparam logic [1:0] WINDOW_NONE   = 2'd0;
  localparam logic [1:0] WINDOW_PORT_A = 2'd1;
  localparam logic [1:0] WINDOW_PORT_B = 2'd2;

  // ==========================================================================
  // Chip
  // ==========================================================================
  logic        CLK       = 1'b0;
  logic        RSTN      = 1'b1;
  logic        SCK       = 1'b0;
  logic        CSN       = 1'b0;
  logic        MOSI      = 1'b0;
  logic        PCLK      = 1'b0;
  logic        LVAL      = 1'b0;
  logic [7:0]  D         = 8'h00;
  logic        TEST_MODE = 1'b0;
  logic        SCAN_EN   = 1'b0;
  logic [3:0]  SCAN_IN   = 4'h0;
  wire         MISO;
  wire         IRQ;
  wire         ECLK;
  wire         ESTB;
  wire  [11:0] ED;
  wire  [3:0]  SCAN_OUT;

  // Both resets assert just after time zero, so that the asynchronous
  // resets of an idle clock domain (SCK) see an edge from any power-up state.
  // Registers start at random values in a gate-level run, so no output is
  // judged before reset_applied is set.
  bit          reset_applied = 1'b0;

  initial begin
    #1;
    RSTN = 1'b0;
    CSN  = 1'b1;
    reset_applied = 1'b1;
  end

  ccl_chip dut (
    .CLK       (CLK),
    .RSTN      (RSTN),
    .SCK       (SCK),
    .CSN       (CSN),
    .MOSI      (MOSI),
    .MISO      (MISO),
    .IRQ       (IRQ),
    .PCLK      (PCLK),
    .LVAL      (LVAL),
    .D         (D),
    .ECLK      (ECLK),
    .ESTB      (ESTB),
    .ED        (ED),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .SCAN_IN   (SCAN_IN),
    .SCAN_OUT  (SCAN_OUT)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string test_name     = "";
  string case_dir      = "tests/cases";
  real   clk_period    = 8.696;
  real   pclk_period   = 8.696;
  real   watchdog_ns   = 0.0;
  bit    bench_started = 1'b0;
  bit    bench_over    = 1'b0;

  // The top bit of every stored word marks a word that no file supplied.
  logic [32:0] header         [0:MAX_WORDS-1];
  logic [24:0] setup_writes   [0:MAX_WORDS-1];
  logic [8:0]  pixels         [0:MAX_LINES*LINE_PIXELS-1];
  logic [64:0] expected       [0:MAX_EVENTS-1];
  logic [32:0] counter_checks [0:COUNTERS-1];

  int    line_count    = 0;
  int    blanking      = 0;
  int    action_count  = 0;
  int    setup_count   = 0;
  int    event_count   = 0;
  int    line_length   [0:MAX_LINES-1];
  int    action_line   [0:MAX_WORDS-1];
  int    action_x      [0:MAX_WORDS-1];
  int    action_kind   [0:MAX_WORDS-1];
  logic [31:0] action_argument [0:MAX_WORDS-1];
  real   line_start_time [0:MAX_LINES-1];

  real   clock_rise_time  = -1.0;
  real   port_change_time = -1.0;
  real   eclk_change_time = -1.0;
  real   irq_rise_time    = -1.0;

  // ==========================================================================
  // Ending a run
  // ==========================================================================
  task automatic fail(input string reason);
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("reason: %s (at %0.3f ns)", reason, $realtime);
      $display("BENCH FAIL");
      $finish;
    end
    #1;
  endtask

  task automatic note(input string text);
    if (!bench_over)
      $display("note: %s", text);
  endtask

  // Rounded up, with a picosecond of slack for the time base.
  function automatic int cycles_between(input real from_time, input real to_time);
    return $rtoi($ceil((to_time - from_time - 0.001) / clk_period));
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================
  function automatic string case_path(input string suffix);
    return {case_dir, "/", test_name, ".", suffix, ".hex"};
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot open case file ", path});
    $fclose(handle);
  endtask

  // A TEST_MODE window goes only with a run that expects failures.
  function automatic bit bist_wait_known(input logic [31:0] argument);
    if (argument[1:0] == 2'd0 || argument[5:4] == 2'd3)
      return 1'b0;
    return argument[5:4] == WINDOW_NONE || argument[1:0] == 2'd2;
  endfunction

  task automatic load_case();
    string path;

    foreach (header[index])         header[index]         = '1;
    foreach (setup_writes[index])   setup_writes[index]   = '1;
    foreach (pixels[index])         pixels[index]         = '1;
    foreach (expected[index])       expected[index]       = '1;
    foreach (counter_checks[index]) counter_checks[index] = '1;
    foreach (line_start_time[index]) line_start_time[index] = -1.0;
    foreach (line_length[index])     line_length[index]     = LINE_PIXELS;
    foreach (action_line[index])     action_line[index]     = 0;
    foreach (action_x[index])        action_x[index]        = 0;
    foreach (action_kind[index])     action_kind[index]     = 0;
    foreach (action_argument[index]) action_argument[index] = '0;

    path = case_path("hdr");
    require_file(path);
    $readmemh(path, header);
    path = case_path("cfg");
    require_file(path);
    $readmemh(path, setup_writes);
    path = case_path("pix");
    require_file(path);
    $readmemh(path, pixels);
    path = case_path("evt");
    require_file(path);
    $readmemh(path, expected);
    path = case_path("cnt");
    require_file(path);
    $readmemh(path, counter_checks);

    // header
    for (int index = 0; index < 4; index++)
      if (header[index][32])
        fail("header file ends before its fourth word");
    line_count   = int'(header[0][31:0]);
    pclk_period  = $itor(header[1][31:0]) / 1000.0;
    blanking     = int'(header[2][31:0]);
    action_count = int'(header[3][31:0]);
    if (line_count < 1 || line_count > MAX_LINES)
      fail($sformatf("line count %0d outside 1 to %0d", line_count, MAX_LINES));
    if (pclk_period < 5.6 || pclk_period > 1000.0)
      fail($sformatf("PCLK period %0.3f ns is not usable", pclk_period));
    if (blanking < 1)
      fail($sformatf("blanking of %0d PCLK cycles", blanking));
    if (4 + 3 * action_count >= MAX_WORDS)
      fail($sformatf("%0d actions exceed the header store", action_count));
    if (!header[4 + 3 * action_count][32])
      fail("header file holds more words than its action count says");

    // actions
    for (int index = 0; index < action_count; index++) begin
      logic [32:0] position;
      logic [32:0] kind;
      logic [32:0] argument;
      position = header[4 + 3 * index];
      kind     = header[5 + 3 * index];
      argument = header[6 + 3 * index];
      if (position[32] || kind[32] || argument[32])
        fail($sformatf("header file ends inside action %0d", index));
      action_line[index]     = int'(position[31:16]);
      action_x[index]        = int'(position[15:0]);
      action_kind[index]     = int'(kind[31:0]);
      action_argument[index] = argument[31:0];
      if (action_kind[index] < ACTION_SPI_WRITE || action_kind[index] > ACTION_TEST_FRAME)
        fail($sformatf("action %0d has unknown kind %0d", index, action_kind[index]));
      if (action_kind[index] == ACTION_CSN_CUT && action_argument[index][31:24] > 8'd31)
        fail($sformatf("action %0d cuts a frame after %0d bits", index, action_argument[index][31:24]));
      if (action_kind[index] == ACTION_WAIT_BIST && !bist_wait_known(action_argument[index]))
        fail($sformatf("action %0d waits for BIST with argument %08h", index, action_argument[index]));
      if (index > 0 && {action_line[index], action_x[index]} < {action_line[index - 1], action_x[index - 1]})
        fail($sformatf("action %0d is out of order", index));
      if (action_kind[index] == ACTION_LINE_LENGTH) begin
        if (action_x[index] != 0 || action_line[index] >= line_count)
          fail($sformatf("action %0d sets the length of line %0d at x %0d", index, action_line[index],
                         action_x[index]));
        if (action_argument[index] < 1 || action_argument[index] > MAX_LINE_PIXELS)
          fail($sformatf("action %0d sets a line of %0d pixels", index, action_argument[index]));
        line_length[action_line[index]] = int'(action_argument[index]);
      end
    end

    // writes after reset
    setup_count = 0;
    while (setup_count < MAX_WORDS && setup_writes[setup_count] != 25'h0FFFFFF) begin
      if (setup_writes[setup_count][24])
        fail("configuration file has no terminator");
      setup_count++;
    end
    if (setup_count == MAX_WORDS)
      fail("configuration file has no terminator");
    if (setup_count == 0 || setup_writes[setup_count - 1][22:0] != {7'h01, 16'h0001})
      fail("configuration file does not end with CAM_EN = 1");

    // pixels
    if (pixels[line_count * LINE_PIXELS - 1][8])
      fail($sformatf("pixel file holds fewer than %0d lines", line_count));
    if (line_count < MAX_LINES && !pixels[line_count * LINE_PIXELS][8])
      fail($sformatf("pixel file holds more than %0d lines", line_count));

    // events
    event_count = 0;
    while (event_count < MAX_EVENTS && expected[event_count] != 65'h0_FFFF_FFFF_FFFF_FFFF) begin
      if (expected[event_count][64])
        fail("event file has no terminator");
      if (expected[event_count][23] || expected[event_count][11])
        fail($sformatf("expected event %0d has an extent beyond x = 2047", event_count));
      event_count++;
    end
    if (event_count == MAX_EVENTS)
      fail("event file has no terminator");

    // counters
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_checks[index][32])
        fail("counter file holds fewer than 13 words");
      if (counter_checks[index][31:16] > 16'd2)
        fail($sformatf("counter %0d has check mode %0d", index, counter_checks[index][31:16]));
    end
  endtask

  // A bound on the whole run from what the case asks for.
  task automatic set_watchdog();
    watchdog_ns = 0.0;
    for (int line = 0; line < line_count; line++)
      watchdog_ns += $itor(line_length[line] + blanking) * pclk_period * 2.0;
    for (int index = 0; index < action_count; index++)
      case (action_kind[index])
        ACTION_RSTN_PULSE : watchdog_ns += $itor(action_argument[index]) * clk_period + 300000.0;
        ACTION_TEST_FRAME : watchdog_ns += 400000.0;
        ACTION_WAIT_BIST  : watchdog_ns += $itor(BIST_POLL_LIMIT) * clk_period * 1.5;
        ACTION_PAUSE      : watchdog_ns += $itor(action_argument[index]) * clk_period;
        default           : watchdog_ns += 6000.0;
      endcase
    watchdog_ns += 300000.0 + $itor(DRAIN_CYCLES) * clk_period * 4.0 + 1000000.0;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : core_clock
    wait (bench_started);
    forever begin
      #(clk_period / 2.0);
      CLK = ~CLK;
    end
  end

  initial begin : camera_clock
    wait (bench_started);
    #(PCLK_OFFSET);
    forever begin
      #(pclk_period / 2.0);
      PCLK = ~PCLK;
    end
  end

  initial begin : watchdog
    wait (bench_started);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================
  typedef struct packed {
    logic [2:0]  kind;
    logic [6:0]  address;
    logic [15:0] data;
    logic [7:0]  cut_bits;
    logic [15:0] action;
  } frame_request;

  localparam logic [15:0] NO_ACTION = 16'hFFFF;

  frame_request frame_queue [$];
  int           frames_issued      = 0;
  int           frames_completed   = 0;
  logic [15:0]  frame_results      [0:RESULT_SLOTS-1];
  real          frame_read_times   [0:RESULT_SLOTS-1];
  real          frame_address_time = 0.0;
  real          frame_end_time     = 0.0;
  logic         frame_end_irq      = 1'b0;

  logic [15:0]  irq_enable_copy    = 16'h0000;
  real          irq_enable_settle  = 0.0;
  real          soft_reset_begin   = -1.0;
  real          soft_reset_end     = -1.0;
  real          bist_start_time    = -1.0;
  logic         bist_start_irq     = 1'b1;

  task automatic push_frame(input logic [2:0] kind, input logic [6:0] address, input logic [15:0] data,
                            input int cut_bits, input int action);
    frame_request request;
    request.kind     = kind;
    request.address  = address;
    request.data     = data;
    request.cut_bits = 8'(cut_bits);
    request.action   = (action < 0) ? NO_ACTION : 16'(action);
    frame_queue.push_back(request);
    frames_issued++;
  endtask

  task automatic spi_transfer(input logic [2:0] kind, input logic [6:0] address, input logic [15:0] data,
                              output logic [15:0] value, output real read_time);
    int ticket;
    ticket = frames_issued;
    push_frame(kind, address, data, 32, -1);
    wait (frames_completed > ticket);
    value     = frame_results[ticket % RESULT_SLOTS];
    read_time = frame_read_times[ticket % RESULT_SLOTS];
  endtask

  task automatic shift_frame(input logic write, input logic [6:0] address, input logic [15:0] data,
                             input int bits, output logic [31:0] received);
    logic [31:0] word;
    word     = {write, address, 8'h00, data};
    received = '0;
    CSN      = 1'b0;
    for (int position = 31; position >= 32 - bits; position--) begin
      MOSI = word[position];
      #(SCK_HALF);
      received[position] = MISO;
      SCK = 1'b1;
      if (position == 24)
        frame_address_time = $realtime;
      if (position == 0) begin
        frame_end_time = $realtime;
        frame_end_irq  = IRQ;
      end
      #(SCK_HALF);
      SCK = 1'b0;
    end
    MOSI = 1'b0;
    #(SCK_HALF);
    CSN = 1'b1;
  endtask

  function automatic string frame_origin(input frame_request request);
    if (request.action == NO_ACTION)
      return $sformatf("bench frame to address %02h", request.address);
    return $sformatf("action %0d (line %0d, x %0d) to address %02h", request.action,
                     action_line[request.action], action_x[request.action], request.address);
  endfunction

  initial begin : spi_master
    frame_request request;
    logic [31:0]  received;
    logic [15:0]  value;
    foreach (frame_results[index])    frame_results[index]    = '0;
    foreach (frame_read_times[index]) frame_read_times[index] = 0.0;
    wait (bench_started);
    forever begin
      wait (frames_issued != frames_completed);
      request = frame_queue.pop_front();

      // cut frames, each followed by CSN low in the next CLK cycle
      if (request.kind == FRAME_CUT) begin
        // A read of ID cut after bit 15 leaves ID bit 14, a one, on MISO, so
        // the first bit of the cut write shows whether CSN high cleared it.
        shift_frame(1'b0, REG_ID, 16'h0000, ID_CUT_BITS, received);
        if (received[31:16] != 16'h0000 || received[15] != CHIP_ID[15])
          fail($sformatf("MISO %08h in the cut ID read before %s", received, frame_origin(request)));
        @(posedge CLK);
        #1;

        shift_frame(1'b1, request.address, ~request.data, int'(request.cut_bits), received);
        if (received[31:24] != 8'h00 || received[23:16] != 8'h00)
          fail($sformatf("MISO %08h in the command or status byte of the cut frame of %s", received,
                         frame_origin(request)));
        @(posedge CLK);
        #1;
      end

      shift_frame(request.kind == FRAME_WRITE || request.kind == FRAME_CUT, request.address, request.data,
                  32, received);
      value = received[15:0];
      if (received[31:24] != 8'h00)
        fail($sformatf("MISO %02h during the command byte of %s", received[31:24], frame_origin(request)));
      if (received[23:16] != 8'h00)
        fail($sformatf("SPI status byte %02h in %s", received[23:16], frame_origin(request)));

      // what the frame changes or shows
      if (request.kind == FRAME_CHECK && value != request.data)
        fail($sformatf("read %04h, expected %04h, in %s", value, request.data, frame_origin(request)));
      if (request.kind != FRAME_CHECK && request.kind != FRAME_READ) begin
        if (request.address == REG_CONTROL && request.data[1]) begin
          soft_reset_begin = frame_end_time;
          soft_reset_end   = frame_end_time + SOFT_RESET_WINDOW * clk_period;
        end
        if (request.address == REG_CONTROL && request.data[2]) begin
          bist_start_time = frame_end_time;
          bist_start_irq  = frame_end_irq;
        end
        if (request.address == REG_IRQ_ENABLE) begin
          irq_enable_copy   = request.data & 16'h01FF;
          irq_enable_settle = frame_end_time + WRITE_SETTLE * clk_period;
        end
      end
      if (request.kind != FRAME_WRITE && request.kind != FRAME_CUT && request.address == REG_IRQ_STATUS
          && (value & irq_enable_copy) != 16'h0000 && frame_address_time > irq_enable_settle && !IRQ)
        fail($sformatf("IRQ low with IRQ_STATUS %04h and IRQ_ENABLE %04h", value, irq_enable_copy));

      frame_results[frames_completed % RESULT_SLOTS]    = value;
      frame_read_times[frames_completed % RESULT_SLOTS] = frame_address_time;
      frames_completed++;
      #(SCK_HALF);
    end
  end

  // ==========================================================================
  // Register setup after each reset
  // ==========================================================================
  function automatic logic [15:0] readback_mask(input logic [6:0] address);
    if (address == REG_CONTROL)
      return 16'h0001;
    if (address == REG_IRQ_ENABLE)
      return 16'h01FF;
    if (address == REG_BIST_INJECT)
      return 16'h001F;
    if (address >= REG_THRESH_OBJECT && address <= REG_THRESH_SEVERE)
      return 16'h01FF;
    if (address == REG_REJECT_MASK)
      return 16'((1 << RULE_COUNT) - 1);
    if (address >= REG_RULE_BASE && address < REG_RULE_BASE + 7'(RULE_COUNT))
      return 16'hC0FF;
    return 16'h0000;
  endfunction

  function automatic bit readback_known(input logic [6:0] address);
    if (address == REG_ID || address == REG_STATUS || address == REG_IRQ_STATUS || address == REG_BIST_FAIL)
      return 1'b0;
    return address < REG_COUNTER_BASE || address >= REG_COUNTER_BASE + 7'(COUNTERS);
  endfunction

  // Every write of the setup is read back, except to registers whose value moves on its own.
  task automatic configure();
    logic [15:0] value;
    real         read_time;
    bit          later;

    for (int index = 0; index < setup_count; index++)
      spi_transfer(FRAME_WRITE, setup_writes[index][22:16], setup_writes[index][15:0], value, read_time);

    for (int index = 0; index < setup_count; index++) begin
      logic [6:0] address;
      address = setup_writes[index][22:16];
      later = 1'b0;
      for (int other = index + 1; other < setup_count; other++)
        if (setup_writes[other][22:16] == address)
          later = 1'b1;
      if (!later && readback_known(address)) begin
        spi_transfer(FRAME_READ, address, 16'h0000, value, read_time);
        if (value != (setup_writes[index][15:0] & readback_mask(address)))
          fail($sformatf("address %02h reads %04h after the setup wrote %04h", address, value,
                         setup_writes[index][15:0]));
      end
    end
  endtask

  // Release lands a quarter period after a CLK edge, and the first frame starts one edge later.
  task automatic release_reset();
    #(clk_period / 4.0);
    RSTN = 1'b1;
    @(posedge CLK);
    #1;
  endtask

  // ==========================================================================
  // Reset pulses from the case
  // ==========================================================================
  int          reset_requests  = 0;
  int          reset_served    = 0;
  int          reset_cycles    = 0;
  int          reset_action    = 0;
  bit          reset_in_test   = 1'b0;
  logic [22:0] test_write      = '0;

  // In test mode the SPI shifter runs on CLK, so a write frame is clocked in
  // with MOSI moved at each falling edge, straight after RSTN rises.
  task automatic test_mode_frame(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] word;
    logic [15:0] value;
    real         read_time;

    word = {1'b1, address, 8'h00, data};
    TEST_MODE = 1'b1;
    CSN       = 1'b0;
    repeat (RESET_CYCLES) @(posedge CLK);
    MOSI = word[31];
    #(clk_period / 4.0);
    RSTN = 1'b1;
    for (int position = 31; position >= 0; position--) begin
      @(posedge CLK);
      #(clk_period / 2.0);
      MOSI = (position > 0) ? word[position - 1] : 1'b0;
    end
    repeat (WRITE_SETTLE) @(posedge CLK);
    #(clk_period / 4.0);
    CSN = 1'b1;
    @(posedge CLK);
    #(clk_period / 4.0);
    TEST_MODE = 1'b0;
    @(posedge CLK);
    #1;

    spi_transfer(FRAME_READ, address, 16'h0000, value, read_time);
    if (value != (data & readback_mask(address)))
      fail($sformatf("address %02h reads %04h after a test mode write of %04h", address, value, data));
  endtask

  initial begin : reset_pulser
    wait (bench_started);
    forever begin
      wait (reset_requests != reset_served);
      if (frames_issued != frames_completed)
        fail($sformatf("action %0d pulses RSTN while an SPI frame is pending", reset_action));
      RSTN = 1'b0;
      irq_enable_copy = 16'h0000;
      repeat (reset_cycles) @(posedge CLK);
      if (reset_in_test)
        test_mode_frame(test_write[22:16], test_write[15:0]);
      else
        release_reset();
      configure();
      reset_served++;
    end
  end

  // ==========================================================================
  // Pixel stream and actions
  // ==========================================================================
  bit          bist_hold     = 1'b0;
  logic [31:0] bist_expect   = 32'h0;
  int          pause_cycles  = 0;
  bit          bist_measured = 1'b0;
  int          bist_cycles   = 0;

  task automatic start_action(input int index);
    logic [31:0] argument;
    argument = action_argument[index];
    case (action_kind[index])
      ACTION_SPI_WRITE : push_frame(FRAME_WRITE, argument[22:16], argument[15:0], 32, index);
      ACTION_SPI_CHECK : push_frame(FRAME_CHECK, argument[22:16], argument[15:0], 32, index);
      ACTION_CSN_CUT   : push_frame(FRAME_CUT, argument[22:16], argument[15:0], int'(argument[31:24]), index);
      ACTION_RSTN_PULSE : begin
        reset_cycles  = int'(argument);
        reset_action  = index;
        reset_in_test = 1'b0;
        reset_requests++;
      end
      ACTION_TEST_FRAME : begin
        reset_cycles  = RESET_CYCLES;
        reset_action  = index;
        reset_in_test = 1'b1;
        test_write    = argument[22:0];
        reset_requests++;
      end
      ACTION_LINE_LENGTH : ;
      ACTION_WAIT_BIST : begin
        bist_hold   = 1'b1;
        bist_expect = argument;
      end
      ACTION_PAUSE : pause_cycles += int'(argument);
      default : fail($sformatf("action %0d has unknown kind %0d", index, action_kind[index]));
    endcase
  endtask

  task automatic start_actions(input int line, input int x, inout int index);
    while (index < action_count && (action_line[index] < line || action_line[index] == line && action_x[index] <= x)) begin
      start_action(index);
      index++;
    end
  endtask

  real         bist_checked_time = -1.0;

  // TEST_MODE rises over one port's March phase, counted from the 32nd SCK
  // edge of the BIST_START write, with no SPI frame in flight.
  task automatic test_mode_window(input logic [1:0] window);
    real opens;

    wait (frames_issued == frames_completed);
    if (bist_start_time <= bist_checked_time)
      fail("TEST_MODE window without a BIST_START write since the last BIST result");
    opens = bist_start_time + $itor((window == WINDOW_PORT_B ? MARCH_PORT_CYCLES : 0) + WINDOW_LEAD) * clk_period;
    if ($realtime >= opens)
      fail($sformatf("TEST_MODE window of the port %s phase opens at %0.3f ns, before the bench reached it",
                     window == WINDOW_PORT_B ? "B" : "A", opens));
    #(opens - $realtime);

    // Edges land a quarter period after a falling edge, away from every rising edge.
    @(negedge CLK);
    #(clk_period / 4.0);
    TEST_MODE = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge CLK);
    #(clk_period / 4.0);
    TEST_MODE = 1'b0;
    note($sformatf("TEST_MODE high for %0d CLK cycles of the port %s phase", WINDOW_CYCLES,
                   window == WINDOW_PORT_B ? "B" : "A"));
  endtask

  task automatic check_bist(input logic [31:0] expect_bits);
    logic [15:0] status;
    logic [15:0] failures;
    real         read_time;
    real         poll_start;
    real         seen_time;

    if (expect_bits[5:4] != WINDOW_NONE)
      test_mode_window(expect_bits[5:4]);

    poll_start = $realtime;
    do begin
      spi_transfer(FRAME_READ, REG_STATUS, 16'h0000, status, read_time);
      if ($realtime - poll_start > BIST_POLL_LIMIT * clk_period)
        fail($sformatf("BIST neither done nor refused after %0d CLK cycles, STATUS %04h", BIST_POLL_LIMIT, status));
    end while (!status[STATUS_BIST_DONE] && !status[STATUS_BIST_REFUSED]);
    seen_time = read_time;
    spi_transfer(FRAME_READ, REG_BIST_FAIL, 16'h0000, failures, read_time);
    $display("bist: STATUS %04h BIST_FAIL %04h, %0d CLK cycles from the start to the poll that saw it",
             status, failures, bist_start_time >= 0.0 ? cycles_between(bist_start_time, seen_time) : 0);
    bist_checked_time = $realtime;

    if (status[STATUS_BIST_BUSY])
      fail($sformatf("STATUS %04h shows BIST busy with its result", status));
    case (expect_bits[1:0])
      2'd1 : begin
        if (!status[STATUS_BIST_DONE] || !status[STATUS_BIST_PASS] || status[STATUS_BIST_REFUSED] || failures != 16'h0000)
          fail($sformatf("clean BIST expected, STATUS %04h and BIST_FAIL %04h", status, failures));
        if (!bist_measured && bist_start_time >= 0.0) begin
          if (!bist_start_irq && irq_rise_time > bist_start_time && irq_rise_time <= seen_time + 8.0 * clk_period) begin
            bist_cycles = cycles_between(bist_start_time, irq_rise_time);
            note("bist_cycles taken from the IRQ rise");
          end else begin
            bist_cycles = cycles_between(bist_start_time, seen_time) + 8;
            note("bist_cycles bounded by the STATUS poll that saw BIST_DONE");
          end
          bist_measured = 1'b1;
        end
      end
      2'd2 : begin
        if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_PASS] || status[STATUS_BIST_REFUSED]
            || failures != {4'h0, expect_bits[27:16]})
          fail($sformatf("BIST with BIST_FAIL %04h expected, STATUS %04h and BIST_FAIL %04h",
                         expect_bits[31:16], status, failures));
      end
      default : begin
        if (status[STATUS_BIST_DONE] || !status[STATUS_BIST_REFUSED])
          fail($sformatf("BIST refusal expected, STATUS %04h", status));
      end
    endcase
  endtask

  task automatic drive_lines();
    int action_index;
    action_index = 0;

    for (int line = 0; line < line_count; line++) begin
      bist_hold    = 1'b0;
      pause_cycles = 0;

      repeat (blanking) @(posedge PCLK);
      #(PIXEL_DELAY);
      LVAL = 1'b1;
      D    = pixels[line * LINE_PIXELS][7:0];

      // Pixels beyond x = 2047 of a long line are driven as zeros.
      for (int x = 0; x < line_length[line]; x++) begin
        @(posedge PCLK);
        if (x == 0)
          line_start_time[line] = $realtime;
        start_actions(line, x, action_index);
        #(PIXEL_DELAY);
        if (x == line_length[line] - 1) begin
          LVAL = 1'b0;
          D    = 8'h00;
        end else if (x < LINE_PIXELS - 1) begin
          D = pixels[line * LINE_PIXELS + x + 1][7:0];
        end else begin
          D = 8'h00;
        end
      end

      // actions past the last pixel, then the holds of this line
      start_actions(line, 32'hFFFF, action_index);
      wait (reset_served == reset_requests);
      if (bist_hold)
        check_bist(bist_expect);
      repeat (pause_cycles) @(posedge CLK);
    end

    bist_hold    = 1'b0;
    pause_cycles = 0;
    start_actions(32'hFFFF, 32'hFFFF, action_index);
    wait (reset_served == reset_requests);
    if (bist_hold)
      check_bist(bist_expect);
    repeat (pause_cycles) @(posedge CLK);
  endtask

  // ==========================================================================
  // Event receiver
  // ==========================================================================
  int          expect_index    = 0;
  int          events_seen     = 0;
  bit          first_beat_held = 1'b0;
  logic [10:0] held_x_min      = 11'h000;
  real         held_beat_time  = 0.0;
  real         eclk_fall_time  = -1.0;
  int          latency_worst   = -1;

  initial forever begin
    @(negedge ECLK);
    eclk_fall_time = $realtime;
  end

  task automatic match_event(input logic [10:0] x_min, input logic [10:0] x_max, input real beat_time);
    logic [63:0] entry;
    int          line;
    int          proving_x;
    int          latency;
    forever begin
      if (expect_index >= event_count)
        fail($sformatf("unexpected event [%0d, %0d] after the last expected one", x_min, x_max));
      entry = expected[expect_index][63:0];
      if (entry[22:12] == x_min && entry[10:0] == x_max)
        break;
      if (!entry[56])
        fail($sformatf("event [%0d, %0d] received where event %0d [%0d, %0d] of line %0d, x %0d was expected",
                       x_min, x_max, expect_index, entry[22:12], entry[10:0], entry[55:40], entry[39:24]));
      expect_index++;
    end

    line      = int'(entry[55:40]);
    proving_x = int'(entry[39:24]);
    if (line < line_count && line_start_time[line] >= 0.0) begin
      latency = cycles_between(line_start_time[line] + $itor(proving_x) * pclk_period, beat_time);
      if (latency > latency_worst)
        latency_worst = latency;
      if (test_name == "latency")
        $display("event %0d [%0d, %0d] proved at line %0d, x %0d: %0d CLK cycles", expect_index, x_min, x_max, line,
                 proving_x, latency);
    end else if (test_name == "latency") begin
      fail($sformatf("event %0d is proved by line %0d, x %0d, which was not driven", expect_index, line, proving_x));
    end
    expect_index++;
    events_seen++;
  endtask

  // A half-sent event is dropped when RSTN falls or within the soft reset window.
  always @(posedge ECLK or negedge RSTN) begin
    if (!RSTN) begin
      first_beat_held = 1'b0;
    end else if (reset_applied && !bench_over) begin
      if (!ESTB) begin
        if (ED != 12'h000)
          fail($sformatf("ED %03h while ESTB is low", ED));
        if (first_beat_held && !($realtime >= soft_reset_begin && $realtime <= soft_reset_end))
          fail($sformatf("event with x_min %0d has no second beat", held_x_min));
        first_beat_held = 1'b0;
      end else if (!first_beat_held) begin
        if (!ED[11])
          fail($sformatf("second beat ED %03h without a first beat", ED));
        first_beat_held = 1'b1;
        held_x_min      = ED[10:0];
        held_beat_time  = eclk_fall_time;
      end else begin
        if (ED[11])
          fail($sformatf("first beat ED %03h follows the first beat of x_min %0d", ED, held_x_min));
        first_beat_held = 1'b0;
        match_event(held_x_min, ED[10:0], held_beat_time);
      end
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================
  // ED and ESTB may move only on the CLK rising edge at which ECLK falls. Every output is sampled a quarter
  // period after each rising edge, and each change is traced back to the time it happened.
  logic [12:0] port_seen        = 13'h0000;
  logic        eclk_seen        = 1'b0;
  int          cycles_run       = 0;
  int          cycles_released  = 0;
  int          cycles_in_reset  = 0;

  // Event controls inside processes, so that Verilator keeps them as events and not as logic.
  initial forever begin
    @(ESTB or ED);
    port_change_time = $realtime;
  end

  initial forever begin
    @(ECLK);
    eclk_change_time = $realtime;
  end

  initial forever begin
    @(posedge IRQ);
    irq_rise_time = $realtime;
  end

  always @(posedge CLK) begin
    clock_rise_time = $realtime;
    #(clk_period / 4.0);
    cycles_run      = reset_applied ? cycles_run + 1 : 0;
    cycles_released = RSTN ? cycles_released + 1 : 0;
    cycles_in_reset = RSTN ? 0 : cycles_in_reset + 1;

    if (cycles_run > 4 && !bench_over) begin
      if ($isunknown({IRQ, ECLK, ESTB, ED, MISO, SCAN_OUT}))
        fail($sformatf("unknown output: IRQ %b ECLK %b ESTB %b ED %03h MISO %b SCAN_OUT %h",
                       IRQ, ECLK, ESTB, ED, MISO, SCAN_OUT));
      if (!TEST_MODE && SCAN_OUT != 4'h0)
        fail($sformatf("SCAN_OUT %h outside test mode", SCAN_OUT));

      // phase of the event port
      event_port_phase : assert (cycles_released <= 2 || {ESTB, ED} == port_seen
                                 || port_change_time == clock_rise_time && eclk_change_time == clock_rise_time && !ECLK)
        else fail($sformatf("ED or ESTB changed at %0.3f ns, not at a CLK rising edge where ECLK falls", port_change_time));

      // ECLK is CLK/2 out of reset and low in reset
      if (cycles_released > 8 && (ECLK == eclk_seen || eclk_change_time != clock_rise_time))
        fail("ECLK does not toggle on every CLK rising edge");
      if (cycles_in_reset > 3 && (ECLK || ESTB || ED != 12'h000))
        fail("event port not idle with ECLK low during RSTN reset");

      // IRQ follows IRQ_ENABLE
      if (RSTN && irq_enable_copy == 16'h0000 && $realtime > irq_enable_settle && IRQ)
        fail("IRQ high with IRQ_ENABLE = 0");
    end
    port_seen = {ESTB, ED};
    eclk_seen = ECLK;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  string counter_names [0:COUNTERS-1] = '{"LINES", "OBJECTS", "REJECTS", "EVENTS_DROPPED", "RUNS_DROPPED",
                                          "LABELS_EXHAUSTED", "QUEUE_FULL", "SATURATED", "PIXELS_DROPPED",
                                          "LINES_CUT", "CHILDREN_DROPPED", "BIST_LINES_LOST",
                                          "BIST_OBJECTS_LOST"};

  task automatic finish_run();
    logic [15:0] counters [0:COUNTERS-1];
    real         read_time;
    int          quiet;
    int          mismatches;
    int          losses;

    // drain
    wait (frames_issued == frames_completed);
    quiet = 0;
    while (quiet < DRAIN_CYCLES) begin
      @(posedge CLK);
      quiet = (ESTB || first_beat_held) ? 0 : quiet + 1;
    end

    // counters
    mismatches = 0;
    losses     = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      logic [15:0] mode;
      logic [15:0] value;
      string       bound;
      spi_transfer(FRAME_READ, REG_COUNTER_BASE + 7'(index), 16'h0000, counters[index], read_time);
      mode  = counter_checks[index][31:16];
      value = counter_checks[index][15:0];
      if (mode == 16'd1 && counters[index] != value || mode == 16'd2 && counters[index] < value) begin
        bound = (mode == 16'd2) ? "at least " : "";
        $display("counter %0d %s reads %0d, expected %s%0d", index, counter_names[index], counters[index], bound, value);
        mismatches++;
      end
      if (index != 0 && index != 1 && index != 2 && index != 7 && counters[index] != 16'h0000)
        losses++;
    end

    // events
    $display("%0d events received, %0d expected", events_seen, event_count);
    while (expect_index < event_count && expected[expect_index][56])
      expect_index++;
    if (expect_index < event_count)
      fail($sformatf("event %0d [%0d, %0d] of line %0d, x %0d never came", expect_index,
                     expected[expect_index][22:12], expected[expect_index][10:0], expected[expect_index][55:40],
                     expected[expect_index][39:24]));
    if (mismatches != 0)
      fail($sformatf("%0d counters differ from the case", mismatches));

    // figures
    if (test_name == "workload") begin
      if (losses != 0)
        fail($sformatf("line_cycles not given, %0d loss counters moved", losses));
      if (line_count < 2)
        fail("line_cycles needs two lines");
      $display("FIGURE line_cycles %0d",
               $rtoi((line_start_time[line_count - 1] - line_start_time[0]) / clk_period / $itor(line_count - 1) + 0.5));
    end
    if (test_name == "latency") begin
      if (latency_worst < 0)
        fail("no event to measure close_latency on");
      $display("FIGURE close_latency %0d", latency_worst);
    end
    if (test_name == "bist") begin
      if (!bist_measured)
        fail("no clean BIST run to measure bist_cycles on");
      $display("FIGURE bist_cycles %0d", bist_cycles);
    end

    if (bench_over)
      return;
    bench_over = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main_sequence
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period < 1.0 || clk_period > 1000.0)
      fail($sformatf("CLK period %0.3f ns is not usable", clk_period));

    load_case();
    set_watchdog();
    $display("test %s: %0d lines, %0d actions, %0d events, CLK %0.3f ns, PCLK %0.3f ns", test_name, line_count,
             action_count, event_count, clk_period, pclk_period);
    bench_started = 1'b1;

    repeat (RESET_CYCLES) @(posedge CLK);
    release_reset();
    configure();
    drive_lines();
    finish_run();
  end

endmodule

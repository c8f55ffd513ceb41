// ============================================================================
// ccl_chip_pin_tb.sv : chip pin tests of line ends, resets and SPI aborts
// ============================================================================
`timescale 1ns / 1ps

module ccl_chip_pin_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  // sizes
  localparam int  LINE_PIXELS     = 2048;
  localparam int  MAX_LINES       = 24;
  localparam int  MAX_RUNS        = 1024;
  localparam int  RUNS_PER_LINE   = 256;
  localparam int  LABELS          = 256;
  localparam int  LEVELS          = 3;
  localparam int  MAX_CLOSES      = 3 * RUNS_PER_LINE;
  localparam int  COUNTERS        = 13;
  localparam int  AREA_MAX        = 65535;
  localparam int  COUNT_MAX       = 15;
  localparam int  ARCHES          = 85;
  localparam int  ARCH_PITCH      = 6;
  localparam int  ARCH_LINES      = 8;

  // port timing, ns
  localparam real SCK_HALF        = 40.0;
  localparam real PIXEL_DELAY     = 3.3;
  localparam real CAMERA_PERIOD   = 12.5;
  localparam real STOP_TIME       = 15000.0;
  localparam real STOP_WRITE      = 300.0;

  // CLK cycles
  localparam int  RESET_CYCLES    = 16;
  localparam int  WRITE_WINDOW    = 8;
  localparam int  IN_FLIGHT       = 2;
  localparam int  DRAIN_CYCLES    = 3000;
  localparam int  BIST_LIMIT      = 16000;
  localparam int  BIST_LINE_DELAY = 8500;
  localparam int  BLANKING        = 52;

  // register map
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_STATUS        = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS    = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE    = 7'h04;
  localparam logic [6:0] REG_BIST_FAIL     = 7'h05;
  localparam logic [6:0] REG_THRESH_OBJECT = 7'h08;
  localparam logic [6:0] REG_THRESH_DEFECT = 7'h09;
  localparam logic [6:0] REG_THRESH_SEVERE = 7'h0A;
  localparam logic [6:0] REG_REJECT_MASK   = 7'h0B;
  localparam logic [6:0] REG_RULE_BASE     = 7'h10;
  localparam logic [6:0] REG_COUNTER_BASE  = 7'h20;

  // CONTROL values
  localparam logic [15:0] CAMERA_ON   = 16'h0001;
  localparam logic [15:0] SOFT_RESET  = 16'h0003;
  localparam logic [15:0] BIST_START  = 16'h0005;

  // STATUS bits
  localparam int  STATUS_BIST_DONE = 2;
  localparam int  STATUS_BIST_PASS = 3;

  // counters
  localparam int  LINES             = 0;
  localparam int  OBJECTS           = 1;
  localparam int  REJECTS           = 2;
  localparam int  EVENTS_DROPPED    = 3;
  localparam int  RUNS_DROPPED      = 4;
  localparam int  LABELS_EXHAUSTED  = 5;
  localparam int  QUEUE_FULL        = 6;
  localparam int  PIXELS_DROPPED    = 8;
  localparam int  LINES_CUT         = 9;
  localparam int  CHILDREN_DROPPED  = 10;
  localparam int  BIST_LINES_LOST   = 11;

  // pixel values of the nested thresholds
  localparam logic [7:0] OBJECT_VALUE = 8'd100;
  localparam logic [7:0] DEFECT_VALUE = 8'd180;
  localparam logic [7:0] SEVERE_VALUE = 8'd230;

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

  // RSTN and CSN move just after time zero, so that the asynchronous resets
  // of the idle SCK domain see an edge.
  initial begin
    #1;
    RSTN = 1'b0;
    CSN  = 1'b1;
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
  string       test_name     = "";
  real         clk_period    = 8.696;
  real         pclk_period   = CAMERA_PERIOD;
  real         pclk_offset   = 1.1;
  real         watchdog_ns   = 5.0e6;
  int unsigned random_state  = 1;
  bit          bench_started = 1'b0;
  bit          bench_over    = 1'b0;
  bit          pclk_running  = 1'b1;
  int          failures      = 0;
  string       first_failure = "";

  // ==========================================================================
  // Verdict
  // ==========================================================================
  function automatic void report_failure(input string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    $display("check failed at %0.1f ns: %s", $realtime, reason);
  endfunction

  task automatic abort(input string reason);
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic finish_bench();
    if (bench_over)
      return;
    bench_over = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d checks failed)", first_failure, failures);
    $finish;
  endtask

  // A fault of the bench itself ends the run at once.
  function automatic void bench_error(input string reason);
    $display("BENCH FAIL bench error: %s", reason);
    $finish;
  endfunction

  // Marsaglia xorshift, so that a seed gives the same image on every simulator
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================
  initial begin : core_clock
    wait (bench_started);
    forever begin
      #(clk_period / 2.0);
      CLK = ~CLK;
    end
  end

  // PCLK stops low while pclk_running is 0 and rises at once when it returns.
  initial begin : camera_clock
    wait (bench_started);
    #(pclk_offset);
    forever begin
      #(pclk_period / 2.0);
      if (PCLK) begin
        PCLK = 1'b0;
      end else begin
        wait (pclk_running);
        PCLK = 1'b1;
      end
    end
  end

  initial begin : watchdog
    wait (bench_started);
    #(watchdog_ns);
    abort($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
  end

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================
  real frame_end_time = 0.0;
  bit  spi_busy       = 1'b0;

  task automatic spi_frame(input logic write, input logic [6:0] address, input logic [15:0] data,
                           output logic [15:0] value);
    logic [31:0] word;
    logic [31:0] received;
    if (spi_busy)
      abort("two SPI frames overlap");
    spi_busy = 1'b1;
    word     = {write, address, 8'h00, data};
    received = '0;
    CSN      = 1'b0;
    for (int position = 31; position >= 0; position--) begin
      MOSI = word[position];
      #(SCK_HALF);
      received[position] = MISO;
      SCK = 1'b1;
      if (position == 0)
        frame_end_time = $realtime;
      #(SCK_HALF);
      SCK = 1'b0;
    end
    MOSI = 1'b0;
    #(SCK_HALF);
    CSN = 1'b1;
    #(SCK_HALF);
    spi_busy = 1'b0;
    if (received[31:16] != 16'h0000)
      report_failure($sformatf("MISO %04h in the command and status bits of a frame to %02h", received[31:16],
                               address));
    value = received[15:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] value;
    spi_frame(1'b1, address, data, value);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b0, address, 16'h0000, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string context_text);
    logic [15:0] value;
    spi_read(address, value);
    if (value != expected)
      report_failure($sformatf("address %02h reads %04h, expected %04h, %s", address, value, expected, context_text));
  endtask

  // A write in the middle of a line runs beside the pixel driver.
  bit          write_pending = 1'b0;
  logic [6:0]  pending_address;
  logic [15:0] pending_data;

  initial begin : mid_line_writer
    forever begin
      wait (write_pending);
      spi_write(pending_address, pending_data);
      write_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic [15:0] thresholds  [0:LEVELS-1];
  logic [15:0] rules       [0:3];
  logic [15:0] reject_mask = 16'h0000;
  int          rule0_setting = -1;

  // A +rule0 value replaces RULE0, so that a run can let the severe totals
  // decide the rejects.
  task automatic configure(input logic [15:0] object_threshold, input logic [15:0] defect_threshold,
                           input logic [15:0] severe_threshold);
    thresholds[0] = object_threshold;
    thresholds[1] = defect_threshold;
    thresholds[2] = severe_threshold;
    rules[0]      = rule0_setting < 0 ? 16'h0000 : 16'(rule0_setting);
    rules[1]      = 16'h80FF;
    rules[2]      = 16'h80FF;
    rules[3]      = 16'h80FF;
    reject_mask   = 16'h0001;

    spi_write(REG_THRESH_OBJECT, thresholds[0]);
    spi_write(REG_THRESH_DEFECT, thresholds[1]);
    spi_write(REG_THRESH_SEVERE, thresholds[2]);
    for (int rule = 0; rule < 4; rule++)
      spi_write(REG_RULE_BASE + 7'(rule), rules[rule]);
    spi_write(REG_REJECT_MASK, reject_mask);
    spi_write(REG_CONTROL, CAMERA_ON);

    // read back
    expect_register(REG_THRESH_OBJECT, thresholds[0], "after setup");
    expect_register(REG_THRESH_DEFECT, thresholds[1], "after setup");
    expect_register(REG_THRESH_SEVERE, thresholds[2], "after setup");
    for (int rule = 0; rule < 4; rule++)
      expect_register(REG_RULE_BASE + 7'(rule), rules[rule], "after setup");
    expect_register(REG_REJECT_MASK, reject_mask, "after setup");
    expect_register(REG_CONTROL, CAMERA_ON, "after setup");
  endtask

  task automatic configure_nested();
    configure(16'h003C, 16'h0096, 16'h00D2);
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================
  string counter_names [0:COUNTERS-1] = '{"LINES", "OBJECTS", "REJECTS", "EVENTS_DROPPED", "RUNS_DROPPED",
                                          "LABELS_EXHAUSTED", "QUEUE_FULL", "SATURATED", "PIXELS_DROPPED",
                                          "LINES_CUT", "CHILDREN_DROPPED", "BIST_LINES_LOST",
                                          "BIST_OBJECTS_LOST"};
  logic [15:0] counter_values [0:COUNTERS-1];

  task automatic read_counters();
    string text;
    text = "counters:";
    for (int index = 0; index < COUNTERS; index++) begin
      spi_read(REG_COUNTER_BASE + 7'(index), counter_values[index]);
      text = {text, $sformatf(" %s %0d", counter_names[index], counter_values[index])};
    end
    $display("%s", text);
  endtask

  task automatic clear_counters();
    for (int index = 0; index < COUNTERS; index++)
      spi_write(REG_COUNTER_BASE + 7'(index), 16'h0000);
  endtask

  function automatic void expect_counter(input int index, input int expected);
    if (int'(counter_values[index]) != expected)
      report_failure($sformatf("%s reads %0d, expected %0d", counter_names[index], counter_values[index], expected));
  endfunction

  function automatic void expect_counter_within(input int index, input int low, input int high);
    if (int'(counter_values[index]) < low || int'(counter_values[index]) > high)
      report_failure($sformatf("%s reads %0d, expected %0d to %0d", counter_names[index], counter_values[index],
                               low, high));
  endfunction

  // ==========================================================================
  // Event receiver
  // ==========================================================================
  int          received_min  [$];
  int          received_max  [$];
  bit          first_beat_held = 1'b0;
  logic [10:0] held_x_min      = 11'h000;
  real         irq_rise_time   = -1.0;

  always @(posedge ECLK or negedge RSTN) begin
    if (!RSTN) begin
      first_beat_held = 1'b0;
    end else if (!bench_over) begin
      if (!ESTB) begin
        if (ED != 12'h000)
          report_failure($sformatf("ED %03h while ESTB is low", ED));
        if (first_beat_held)
          report_failure($sformatf("event with x_min %0d has no second beat", held_x_min));
        first_beat_held = 1'b0;
      end else if (!first_beat_held) begin
        if (!ED[11])
          report_failure($sformatf("second beat ED %03h without a first beat", ED));
        first_beat_held = 1'b1;
        held_x_min      = ED[10:0];
      end else begin
        if (ED[11])
          report_failure($sformatf("first beat ED %03h follows the first beat of x_min %0d", ED, held_x_min));
        first_beat_held = 1'b0;
        received_min.push_back(int'(held_x_min));
        received_max.push_back(int'(ED[10:0]));
      end
    end
  end

  initial forever begin
    @(posedge IRQ);
    irq_rise_time = $realtime;
  end

  task automatic wait_quiet(input int cycles);
    int quiet;
    wait (!write_pending);
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge CLK);
      quiet = (ESTB || first_beat_held) ? 0 : quiet + 1;
    end
  endtask

  function automatic void expect_no_events(input string context_text);
    if (received_min.size() != 0)
      report_failure($sformatf("%0d events, the first [%0d, %0d], where none is expected %s", received_min.size(),
                               received_min[0], received_max[0], context_text));
  endfunction

  // ==========================================================================
  // Image and pixel driver
  // ==========================================================================
  logic [7:0] image       [0:MAX_LINES-1][0:LINE_PIXELS-1];
  int         line_length [0:MAX_LINES-1];
  int         line_count  = 0;
  real        pixel_time  [0:LINE_PIXELS-1];

  // actions inside a line
  int         write_at_pixel = -1;
  logic [15:0] write_value   = 16'h0000;
  int         stop_after     = -1;
  logic [15:0] stop_control  = 16'h0000;

  function automatic void clear_image();
    for (int line = 0; line < MAX_LINES; line++) begin
      line_length[line] = LINE_PIXELS;
      for (int x = 0; x < LINE_PIXELS; x++)
        image[line][x] = 8'h00;
    end
    line_count = 0;
  endfunction

  function automatic int add_line(input int length);
    if (line_count == MAX_LINES)
      bench_error($sformatf("image holds %0d lines at most", MAX_LINES));
    line_length[line_count] = length;
    line_count++;
    return line_count - 1;
  endfunction

  // Stop PCLK low, write CONTROL 300 ns into the stop, and resume after 15 us.
  task automatic stop_camera(input logic [15:0] control);
    real stop_begin;
    pclk_running = 1'b0;
    stop_begin   = $realtime;
    #(STOP_WRITE);
    spi_write(REG_CONTROL, control);
    if (control == BIST_START)
      wait_bist();
    if ($realtime < stop_begin + STOP_TIME)
      #(stop_begin + STOP_TIME - $realtime);
    pclk_running = 1'b1;
  endtask

  task automatic drive_line(input int line, input int blanking);
    repeat (blanking) @(posedge PCLK);
    #(PIXEL_DELAY);
    LVAL = 1'b1;
    D    = image[line][0];
    for (int x = 0; x < line_length[line]; x++) begin
      @(posedge PCLK);
      pixel_time[x] = $realtime;
      if (x == write_at_pixel) begin
        pending_address = REG_CONTROL;
        pending_data    = write_value;
        write_pending   = 1'b1;
      end
      #(PIXEL_DELAY);
      if (x == line_length[line] - 1) begin
        LVAL = 1'b0;
        D    = 8'h00;
      end else begin
        D = image[line][x + 1];
      end
      if (x + 1 == stop_after)
        stop_camera(stop_control);
    end
    write_at_pixel = -1;
    stop_after     = -1;
  endtask

  task automatic drive_image();
    for (int line = 0; line < line_count; line++)
      drive_line(line, BLANKING);
  endtask

  // Pixels of the last line taken at or after a time.
  function automatic int pixels_after(input real from_time, input int length);
    int count;
    count = 0;
    for (int x = 0; x < length; x++)
      if (pixel_time[x] >= from_time)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // BIST
  // ==========================================================================
  task automatic wait_bist();
    logic [15:0] status;
    real         poll_start;
    poll_start = $realtime;
    do begin
      spi_read(REG_STATUS, status);
      if ($realtime - poll_start > BIST_LIMIT * clk_period) begin
        report_failure($sformatf("BIST not done after %0d CLK cycles, STATUS %04h", BIST_LIMIT, status));
        return;
      end
    end while (!status[STATUS_BIST_DONE]);
    if (!status[STATUS_BIST_PASS])
      report_failure($sformatf("BIST failed, STATUS %04h", status));
  endtask

  // ==========================================================================
  // Reference labeling
  // ==========================================================================
  // Labels whole lines at a time: runs, 8-connected regions with label
  // capacity, closes in order of their proving pixels, child folds and the
  // rules. It takes polarity 0 and no peak contrast rule.
  int region_alias        [$];
  int region_area         [$];
  int region_x_min        [$];
  int region_x_max        [$];
  int region_seen         [$];
  int region_parent       [$];
  int region_defect_area  [$];
  int region_severe_area  [$];
  int region_defect_count [$];

  int previous_count  [0:LEVELS-1];
  int previous_start  [0:LEVELS-1][0:RUNS_PER_LINE-1];
  int previous_end    [0:LEVELS-1][0:RUNS_PER_LINE-1];
  int previous_region [0:LEVELS-1][0:RUNS_PER_LINE-1];
  int current_count   [0:LEVELS-1];
  int current_start   [0:LEVELS-1][0:RUNS_PER_LINE-1];
  int current_end     [0:LEVELS-1][0:RUNS_PER_LINE-1];
  int current_parent  [0:LEVELS-1][0:RUNS_PER_LINE-1];
  int current_region  [0:LEVELS-1][0:RUNS_PER_LINE-1];
  int open_labels     [0:LEVELS-1];
  int given_up        [0:LEVELS-1][0:MAX_LINES-1];
  int fold_parent     [0:RUNS_PER_LINE-1];
  int fold_count;

  int close_level  [0:MAX_CLOSES-1];
  int close_region [0:MAX_CLOSES-1];
  int close_x      [0:MAX_CLOSES-1];
  int close_reach  [0:MAX_CLOSES-1];
  int close_count;

  int found_start  [0:MAX_RUNS-1];
  int found_end    [0:MAX_RUNS-1];
  int found_count;

  int expected_min [$];
  int expected_max [$];
  int expected_time [$];
  int reference_counts [0:COUNTERS-1];

  function automatic int pixel_class(input int line, input int x);
    int value;
    int level;
    value = (x < line_length[line]) ? int'(image[line][x]) : 0;
    level = 0;
    for (int index = 0; index < LEVELS; index++)
      if (level == index && value > int'(thresholds[index][7:0]))
        level = index + 1;
    return level;
  endfunction

  function automatic void find_runs(input int line, input int level);
    bit in_run;
    found_count = 0;
    in_run      = 1'b0;
    for (int x = 0; x <= LINE_PIXELS; x++) begin
      bit member;
      member = (x < LINE_PIXELS) && pixel_class(line, x) > level;
      if (member && !in_run) begin
        found_start[found_count] = x;
        in_run = 1'b1;
      end
      if (!member && in_run) begin
        found_end[found_count] = x - 1;
        found_count++;
        in_run = 1'b0;
      end
    end
  endfunction

  function automatic int root_of(input int region);
    int root;
    root = region;
    while (region_alias[root] >= 0)
      root = region_alias[root];
    return root;
  endfunction

  function automatic int saturate(input int value, input int maximum);
    return (value > maximum) ? maximum : value;
  endfunction

  function automatic int new_region(input int line);
    region_alias.push_back(-1);
    region_area.push_back(0);
    region_x_min.push_back(LINE_PIXELS);
    region_x_max.push_back(-1);
    region_seen.push_back(line);
    region_parent.push_back(-1);
    region_defect_area.push_back(0);
    region_severe_area.push_back(0);
    region_defect_count.push_back(0);
    return region_alias.size() - 1;
  endfunction

  function automatic int free_labels(input int level, input int line);
    int used;
    used = open_labels[level] + given_up[level][line];
    if (line > 0)
      used += given_up[level][line - 1];
    return LABELS - used;
  endfunction

  function automatic void label_level(input int level, input int line);
    for (int run = 0; run < current_count[level]; run++) begin
      int roots [$];
      int survivor;
      for (int previous = 0; previous < previous_count[level]; previous++) begin
        if (previous_region[level][previous] >= 0 && previous_start[level][previous] <= current_end[level][run] + 1
            && previous_end[level][previous] + 1 >= current_start[level][run]) begin
          int root;
          bit known;
          root  = root_of(previous_region[level][previous]);
          known = 1'b0;
          foreach (roots[index])
            if (roots[index] == root)
              known = 1'b1;
          if (!known)
            roots.push_back(root);
        end
      end

      // new label, or none
      if (roots.size() == 0) begin
        if (free_labels(level, line) == 0) begin
          reference_counts[LABELS_EXHAUSTED]++;
          current_region[level][run] = -1;
          continue;
        end
        open_labels[level]++;
        roots.push_back(new_region(line));
      end

      // merges into the leftmost root
      survivor = roots[0];
      for (int index = 1; index < roots.size(); index++) begin
        int absorbed;
        absorbed = roots[index];
        region_area[survivor]         = saturate(region_area[survivor] + region_area[absorbed], AREA_MAX);
        region_x_min[survivor]        = (region_x_min[absorbed] < region_x_min[survivor]) ? region_x_min[absorbed]
                                                                                          : region_x_min[survivor];
        region_x_max[survivor]        = (region_x_max[absorbed] > region_x_max[survivor]) ? region_x_max[absorbed]
                                                                                          : region_x_max[survivor];
        region_defect_area[survivor]  = saturate(region_defect_area[survivor] + region_defect_area[absorbed], AREA_MAX);
        region_severe_area[survivor]  = saturate(region_severe_area[survivor] + region_severe_area[absorbed], AREA_MAX);
        region_defect_count[survivor] = saturate(region_defect_count[survivor] + region_defect_count[absorbed],
                                                 COUNT_MAX);
        region_alias[absorbed] = survivor;
        open_labels[level]--;
        given_up[level][line]++;
      end

      // run totals
      region_area[survivor] = saturate(region_area[survivor] + current_end[level][run] - current_start[level][run] + 1,
                                       AREA_MAX);
      if (current_start[level][run] < region_x_min[survivor])
        region_x_min[survivor] = current_start[level][run];
      if (current_end[level][run] > region_x_max[survivor])
        region_x_max[survivor] = current_end[level][run];
      region_parent[survivor]    = current_parent[level][run];
      region_seen[survivor]      = line;
      current_region[level][run] = survivor;
    end

    // closes, each root once with its largest run end
    for (int previous = 0; previous < previous_count[level]; previous++) begin
      int root;
      int found;
      if (previous_region[level][previous] < 0)
        continue;
      root = root_of(previous_region[level][previous]);
      if (region_seen[root] == line)
        continue;
      found = -1;
      for (int index = 0; index < close_count; index++)
        if (close_level[index] == level && close_region[index] == root)
          found = index;
      if (found < 0) begin
        close_level[close_count]  = level;
        close_region[close_count] = root;
        close_reach[close_count]  = previous_end[level][previous];
        close_count++;
        open_labels[level]--;
        given_up[level][(level == 0) ? line : line - 1]++;
      end else if (previous_end[level][previous] > close_reach[found]) begin
        close_reach[found] = previous_end[level][previous];
      end
    end

    // this line becomes the previous one
    previous_count[level] = current_count[level];
    for (int run = 0; run < current_count[level]; run++) begin
      previous_start[level][run]  = current_start[level][run];
      previous_end[level][run]    = current_end[level][run];
      previous_region[level][run] = current_region[level][run];
    end
  endfunction

  function automatic bit rejected(input int region);
    bit result;
    result = 1'b0;
    for (int rule = 0; rule < 4; rule++) begin
      int kind;
      int value;
      bit fires;
      fires = 1'b0;
      kind  = int'(rules[rule][15:14]);
      value = int'(rules[rule][7:0]);
      case (kind)
        0       : fires = region_defect_area[region] * 256 > value * region_area[region];
        1       : fires = region_severe_area[region] * 256 > value * region_area[region];
        2       : fires = region_defect_count[region] > value;
        default : bench_error("the reference has no peak contrast rule");
      endcase
      if (fires && reject_mask[rule])
        result = 1'b1;
    end
    return result;
  endfunction

  function automatic void run_reference();
    int line_start;
    region_alias.delete();
    region_area.delete();
    region_x_min.delete();
    region_x_max.delete();
    region_seen.delete();
    region_parent.delete();
    region_defect_area.delete();
    region_severe_area.delete();
    region_defect_count.delete();
    expected_min.delete();
    expected_max.delete();
    expected_time.delete();
    line_start = 0;
    for (int index = 0; index < COUNTERS; index++)
      reference_counts[index] = 0;
    for (int level = 0; level < LEVELS; level++) begin
      if (thresholds[level][8])
        bench_error("the reference takes polarity 0 only");
      previous_count[level] = 0;
      open_labels[level]    = 0;
      for (int line = 0; line < MAX_LINES; line++)
        given_up[level][line] = 0;
    end

    for (int line = 0; line < line_count; line++) begin
      reference_counts[LINES]++;
      if (line_length[line] < LINE_PIXELS)
        reference_counts[LINES_CUT]++;
      if (line_length[line] > LINE_PIXELS)
        reference_counts[PIXELS_DROPPED] += line_length[line] - LINE_PIXELS;

      // object runs, the first 256 taken
      find_runs(line, 0);
      current_count[0] = (found_count > RUNS_PER_LINE) ? RUNS_PER_LINE : found_count;
      reference_counts[RUNS_DROPPED] += found_count - current_count[0];
      for (int run = 0; run < current_count[0]; run++) begin
        current_start[0][run]  = found_start[run];
        current_end[0][run]    = found_end[run];
        current_parent[0][run] = -1;
      end

      // child runs, each inside one object run
      for (int level = 1; level < LEVELS; level++) begin
        int parent;
        find_runs(line, level);
        current_count[level] = 0;
        parent = -1;
        for (int run = 0; run < found_count; run++) begin
          while (parent + 1 < current_count[0] && current_start[0][parent + 1] <= found_start[run])
            parent++;
          if (parent < 0 || found_start[run] > current_end[0][parent]) begin
            reference_counts[CHILDREN_DROPPED]++;
          end else if (run >= RUNS_PER_LINE) begin
            reference_counts[RUNS_DROPPED]++;
          end else begin
            current_start[level][current_count[level]]  = found_start[run];
            current_end[level][current_count[level]]    = found_end[run];
            current_parent[level][current_count[level]] = parent;
            current_count[level]++;
          end
        end
      end

      // folds go to the object runs of the line before
      fold_count = previous_count[0];
      for (int run = 0; run < fold_count; run++)
        fold_parent[run] = previous_region[0][run];

      close_count = 0;
      for (int level = 0; level < LEVELS; level++)
        label_level(level, line);
      for (int index = 0; index < close_count; index++)
        close_x[index] = (close_reach[index] + 1 < LINE_PIXELS) ? close_reach[index] + 1 : LINE_PIXELS - 1;

      // order of proving pixels, children ahead of their object on a tie
      for (int index = 1; index < close_count; index++)
        for (int other = index; other > 0; other--) begin
          longint key_low;
          longint key_high;
          key_low  = longint'(close_x[other - 1]) * 8192 + close_reach[other - 1] * 2 + (close_level[other - 1] == 0);
          key_high = longint'(close_x[other]) * 8192 + close_reach[other] * 2 + (close_level[other] == 0);
          if (key_low <= key_high)
            break;
          {close_level[other - 1], close_level[other]}   = {close_level[other], close_level[other - 1]};
          {close_region[other - 1], close_region[other]} = {close_region[other], close_region[other - 1]};
          {close_x[other - 1], close_x[other]}           = {close_x[other], close_x[other - 1]};
          {close_reach[other - 1], close_reach[other]}   = {close_reach[other], close_reach[other - 1]};
        end

      // folds and evaluations
      for (int index = 0; index < close_count; index++) begin
        int region;
        region = close_region[index];
        if (close_level[index] == 0) begin
          reference_counts[OBJECTS]++;
          if (rejected(region)) begin
            reference_counts[REJECTS]++;
            expected_min.push_back(region_x_min[region]);
            expected_max.push_back(region_x_max[region]);
            expected_time.push_back(line_start + close_x[index]);
          end
        end else begin
          int target;
          target = -1;
          if (region_parent[region] >= 0 && region_parent[region] < fold_count)
            target = fold_parent[region_parent[region]];
          if (target < 0) begin
            reference_counts[CHILDREN_DROPPED]++;
          end else begin
            target = root_of(target);
            if (close_level[index] == 1) begin
              region_defect_area[target]  = saturate(region_defect_area[target] + region_area[region], AREA_MAX);
              region_defect_count[target] = saturate(region_defect_count[target] + 1, COUNT_MAX);
            end else begin
              region_severe_area[target] = saturate(region_severe_area[target] + region_area[region], AREA_MAX);
            end
          end
        end
      end
      line_start += line_length[line] + BLANKING;
    end

    $display("reference: %0d lines, OBJECTS %0d REJECTS %0d RUNS_DROPPED %0d LABELS_EXHAUSTED %0d CHILDREN_DROPPED %0d",
             line_count, reference_counts[OBJECTS], reference_counts[REJECTS], reference_counts[RUNS_DROPPED],
             reference_counts[LABELS_EXHAUSTED], reference_counts[CHILDREN_DROPPED]);
  endfunction

  // An event may be dropped only where more than 32 events, itself included,
  // are proved within one line time (2,100 PCLK periods) up to its own.
  function automatic bit drop_free(input int event_index);
    int count;
    count = 0;
    for (int other = 0; other <= event_index; other++)
      if (expected_time[other] > expected_time[event_index] - 2100)
        count++;
    return count > 32;
  endfunction

  // Events in order against the reference, then the counters it gives.
  function automatic void compare_with_reference();
    int next;
    int unexpected;
    int missing;
    int missing_free;
    int first_missing;
    next          = 0;
    unexpected    = 0;
    missing       = 0;
    missing_free  = 0;
    first_missing = -1;
    $display("%0d events received, %0d expected", received_min.size(), expected_min.size());

    foreach (received_min[index]) begin
      int found;
      found = -1;
      for (int candidate = next; candidate < expected_min.size() && found < 0; candidate++)
        if (received_min[index] == expected_min[candidate] && received_max[index] == expected_max[candidate])
          found = candidate;
      if (found < 0) begin
        if (unexpected < 4)
          report_failure($sformatf("event %0d [%0d, %0d] is not among the expected events that follow", index,
                                   received_min[index], received_max[index]));
        unexpected++;
        continue;
      end
      for (int skipped = next; skipped < found; skipped++) begin
        if (first_missing < 0)
          first_missing = skipped;
        missing++;
        missing_free += drop_free(skipped);
      end
      next = found + 1;
    end
    for (int skipped = next; skipped < expected_min.size(); skipped++) begin
      if (first_missing < 0)
        first_missing = skipped;
      missing++;
      missing_free += drop_free(skipped);
    end

    // An event may be dropped only where more than 32 events have their
    // proving pixels within one line time up to its own, and every drop is
    // counted in EVENTS_DROPPED.
    $display("%0d expected events missing, %0d of them where the interface allows a drop", missing, missing_free);
    if (missing > missing_free)
      report_failure($sformatf("%0d of %0d expected events never came, the first [%0d, %0d], only %0d of them %s",
                               missing, expected_min.size(), expected_min[first_missing], expected_max[first_missing],
                               missing_free, "where the interface allows a drop"));
    if (unexpected > 0)
      report_failure($sformatf("%0d events received that were not expected", unexpected));

    foreach (reference_counts[index])
      if (index == EVENTS_DROPPED)
        expect_counter(index, missing);
      else if (index != 7 && index != 11 && index != 12)
        expect_counter(index, reference_counts[index]);
  endfunction

  // ==========================================================================
  // Images
  // ==========================================================================
  // A line of 2,048 zeros ends each image, so that every region closes.
  task automatic zero_lines(input int count);
    repeat (count)
      void'(add_line(LINE_PIXELS));
  endtask

  function automatic logic [7:0] random_class();
    case (next_random() % 3)
      0       : return OBJECT_VALUE;
      1       : return DEFECT_VALUE;
      default : return SEVERE_VALUE;
    endcase
  endfunction

  task automatic short_line_image(input bit random_image);
    int line;
    clear_image();

    line = add_line(LINE_PIXELS);
    if (!random_image) begin
      for (int k = 0; k < 256; k++)
        image[line][7 + 8 * k] = (7 + 8 * k < 1000) ? OBJECT_VALUE : DEFECT_VALUE;
    end else begin
      for (int x = int'(next_random() % 7); x < LINE_PIXELS; x += 7 + int'(next_random() % 5))
        image[line][x] = random_class();
    end

    line = add_line(random_image ? 300 + int'(next_random() % 801) : 1000);
    if (!random_image) begin
      for (int k = 0; k < 125; k++)
        image[line][4 + 8 * k] = SEVERE_VALUE;
    end else begin
      for (int x = 0; x < line_length[line]; x++)
        if (next_random() % 100 < 15)
          image[line][x] = random_class();
    end

    zero_lines(3);
  endtask

  // A short line after a line whose child regions all lie past the cut: one
  // object over the whole line with a one-pixel severe region every eight
  // pixels from x = 1,185, a line of 1,180 object pixels, then a line with a
  // severe pixel every 36 pixels. Every child region closes at the short
  // line's end, and the next line starts after the least blanking. Split
  // gives each child past the cut an object of its own (three pixels wide),
  // so the object level has as many runs past the cut. A cut child step puts
  // severe pixels on the short line from x = 38, which the next line passes
  // while the children past the cut still retire, and the next line can be
  // cut short in turn. Comb leaves the short line two object pixels in every
  // four, so that it holds many runs.
  task automatic cut_children_image(input int child_step, input int next_step,
                                    input int cut_length, input int child_start,
                                    input bit split, input int cut_child_step, input int next_length,
                                    input bit comb);
    int line;
    clear_image();
    line = add_line(LINE_PIXELS);
    for (int x = 0; x < LINE_PIXELS; x++)
      if (!split || x < child_start - 2)
        image[line][x] = OBJECT_VALUE;
    for (int x = child_start; x < LINE_PIXELS; x += child_step) begin
      image[line][x] = SEVERE_VALUE;
      if (split) begin
        image[line][x - 1] = OBJECT_VALUE;
        if (x + 1 < LINE_PIXELS)
          image[line][x + 1] = OBJECT_VALUE;
      end
    end
    line = add_line(cut_length);
    for (int x = 0; x < cut_length; x++)
      if (!comb || x % 4 < 2)
        image[line][x] = OBJECT_VALUE;
    if (cut_child_step > 0)
      for (int x = 38; x < cut_length; x += cut_child_step)
        image[line][x] = SEVERE_VALUE;
    line = add_line(next_length);
    for (int x = 20; x < next_length; x += next_step)
      image[line][x] = SEVERE_VALUE;
    zero_lines(2);
  endtask

  // Rows of arches, arch k at x = 6k. Each arch opens one label for its top
  // and one for a middle leg from line 2, and line 3 merges the two, so the
  // previous-line runs and child folds of line 4 name labels absorbed more
  // than eight label changes before. Variant b joins every arch into one
  // object on line 5, and variant c has no child pixels. The eight lines are
  // sent repeat_count times.
  task automatic arches_image(input string variant, input int repeat_count);
    logic [7:0] shape [0:ARCH_LINES-1][0:ARCH_PITCH-1];
    logic [7:0] object;
    logic [7:0] defect;
    logic [7:0] severe;
    int         line;
    object = OBJECT_VALUE;
    defect = (variant == "c") ? OBJECT_VALUE : DEFECT_VALUE;
    severe = (variant == "c") ? OBJECT_VALUE : SEVERE_VALUE;
    for (int row = 0; row < ARCH_LINES; row++)
      for (int offset = 0; offset < ARCH_PITCH; offset++)
        shape[row][offset] = 8'h00;
    shape[0] = '{object, object, object, object, object, 8'h00};
    shape[1] = '{object, 8'h00, 8'h00, 8'h00, object, 8'h00};
    shape[2] = '{object, 8'h00, object, 8'h00, severe, 8'h00};
    shape[3] = '{severe, 8'h00, object, defect, object, 8'h00};
    shape[4] = '{object, 8'h00, object, 8'h00, object, 8'h00};
    if (variant == "b")
      shape[5] = '{8'h00, object, 8'h00, object, 8'h00, object};

    clear_image();
    repeat (repeat_count)
      for (int row = 0; row < ARCH_LINES; row++) begin
        line = add_line(LINE_PIXELS);
        for (int k = 0; k < ARCHES; k++)
          for (int offset = 0; offset < ARCH_PITCH; offset++)
            image[line][ARCH_PITCH * k + offset] = shape[row][offset];
      end
  endtask

  task automatic dense_image(input bit random_image);
    int line;
    clear_image();
    for (int index = 0; index < (random_image ? 12 : 16); index++) begin
      line = add_line(LINE_PIXELS);
      if (!random_image) begin
        for (int k = 0; k < 256; k++)
          image[line][2 * k + index % 2] = OBJECT_VALUE;
        for (int k = 0; k < 64; k++)
          image[line][8 * k + ((index % 2 == 0) ? 0 : 5)] = SEVERE_VALUE;
      end else begin
        for (int x = 0; x < LINE_PIXELS; x++)
          if (next_random() % 1000 < 500) begin
            if (next_random() % 100 >= 30)
              image[line][x] = OBJECT_VALUE;
            else if (next_random() % 2 == 0)
              image[line][x] = DEFECT_VALUE;
            else
              image[line][x] = SEVERE_VALUE;
          end
      end
    end
    zero_lines(1);
  endtask

  // Limit cases of fold traffic at the object level, each within 256 runs and
  // 256 labels per level and line. Pattern 0: 256 separate columns whose
  // last line holds a severe pixel in every column, joined by one line on the
  // odd pixels, so that 512 child closes fold into parents absorbed on their
  // own line. Pattern 1: 128 single-pixel severe objects on x = 4k, then 128
  // on x = 4k + 2, so that 128 objects and 256 children close on one line
  // while 128 objects open. Pattern 2: the alternating texture with a severe
  // pixel every six pixels, 170 child closes a line. Pattern 3: pattern 0
  // with a severe pixel on every fourth joining run, so that the child levels
  // receive runs while 256 of their closes fold. Pattern 4: the same with a
  // severe pixel on every eighth joining run and 384 folds.
  task automatic limit_image(input int pattern);
    int line;
    clear_image();
    unique case (pattern)
      0, 3, 4: begin
        repeat (3) begin
          for (int row = 0; row < 3; row++) begin
            line = add_line(LINE_PIXELS);
            for (int k = 0; k < 256; k++)
              image[line][2 * k] = (row == 2) ? SEVERE_VALUE : OBJECT_VALUE;
          end
          line = add_line(LINE_PIXELS);
          for (int k = 0; k < 256; k++)
            image[line][2 * k + 1] = (pattern != 0 && k % (pattern == 3 ? 4 : 8) == 0) ? SEVERE_VALUE : OBJECT_VALUE;
          zero_lines(2);
        end
      end
      1: begin
        repeat (4) begin
          line = add_line(LINE_PIXELS);
          for (int k = 0; k < 128; k++)
            image[line][4 * k] = SEVERE_VALUE;
          line = add_line(LINE_PIXELS);
          for (int k = 0; k < 128; k++)
            image[line][4 * k + 2] = SEVERE_VALUE;
          zero_lines(2);
        end
      end
      default: begin
        for (int index = 0; index < 16; index++) begin
          line = add_line(LINE_PIXELS);
          for (int k = 0; k < 256; k++)
            image[line][2 * k + index % 2] = OBJECT_VALUE;
          for (int k = 0; k < 85; k++)
            image[line][6 * k + ((index % 2 == 0) ? 0 : 3)] = SEVERE_VALUE;
        end
      end
    endcase
    zero_lines(1);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Nested thresholds, one rejected and one clean object, then a line of zeros.
  task automatic test_plain();
    int line;
    configure_nested();
    clear_image();
    line = add_line(LINE_PIXELS);
    for (int x = 100; x <= 120; x++)
      image[line][x] = OBJECT_VALUE;
    image[line][110] = DEFECT_VALUE;
    for (int x = 300; x <= 310; x++)
      image[line][x] = OBJECT_VALUE;
    zero_lines(1);

    run_reference();
    if (reference_counts[OBJECTS] != 2 || expected_min.size() != 1 || expected_min[0] != 100 || expected_max[0] != 120)
      report_failure("reference does not give two objects and the event [100, 120]");
    drive_image();
    wait_quiet(DRAIN_CYCLES);
    read_counters();
    compare_with_reference();
  endtask

  // A short line after a line of small objects, each line at the least blanking.
  task automatic test_short_line(input bit random_image);
    configure_nested();
    short_line_image(random_image);
    run_reference();
    if (!random_image) begin
      bit listed;
      listed = reference_counts[OBJECTS] == 256 && expected_min.size() == 131;
      for (int k = 0; k < 131 && listed; k++)
        if (expected_min[k] != 7 + 8 * (125 + k) || expected_max[k] != expected_min[k])
          listed = 1'b0;
      if (!listed)
        report_failure("reference does not give 256 objects and the 131 defect objects from x = 1007");
    end else begin
      $display("random short line: line 1 holds %0d pixels", line_length[1]);
    end
    drive_image();
    wait_quiet(DRAIN_CYCLES);
    read_counters();
    compare_with_reference();
  endtask

  // Dense texture of child closes at the camera's rate.
  task automatic test_dense(input bit random_image);
    configure_nested();
    dense_image(random_image);
    run_reference();
    if (!random_image && (reference_counts[OBJECTS] != 1 || expected_min.size() != 1 || expected_min[0] != 0
                    || expected_max[0] != 511))
      report_failure("reference does not give one object [0, 511] for the texture");
    drive_image();
    wait_quiet(DRAIN_CYCLES);
    read_counters();
    compare_with_reference();
  endtask

  // Child closes left past the end of a short line, at the least blanking.
  // The standard run leaves 108 child regions past the cut and puts a severe
  // pixel every 36 pixels on the next line; +child_step and +next_step set
  // those spacings, +cut_length and +child_start the short line's length and
  // the first child's x, and +split, +cut_child_step, +next_length and +comb
  // the variants of cut_children_image, to measure the limits.
  task automatic test_cut_children(input int child_step, input int next_step,
                                   input int cut_length, input int child_start,
                                   input bit split, input int cut_child_step, input int next_length,
                                   input bit comb);
    int child_labels;
    int next_runs;
    int objects;
    int rejects;
    configure_nested();
    cut_children_image(child_step, next_step, cut_length, child_start, split, cut_child_step, next_length,
                       comb);
    if (!split && cut_child_step == 0 && next_length == LINE_PIXELS && !comb) begin
      // The severe pixels of the next line past the cut are objects of their
      // own, and the rest join the object of the first two lines. The child
      // labels given up at the cut are free again on the next line, so every
      // severe pixel there gets a child label and every object is rejected.
      child_labels = LABELS;
      next_runs = 0;
      objects   = 1;
      rejects   = 1;
      for (int x = 20; x < LINE_PIXELS; x += next_step) begin
        if (x > cut_length) begin
          objects++;
          if (next_runs < child_labels)
            rejects++;
        end
        next_runs++;
      end
      run_reference();
      if (reference_counts[OBJECTS] != objects || expected_min.size() != rejects
          || reference_counts[LABELS_EXHAUSTED] != 2 * ((next_runs > child_labels) ? next_runs - child_labels : 0))
        report_failure($sformatf("reference does not give %0d objects, %0d of them rejected, with %0d free child labels",
                                 objects, rejects, child_labels));
    end else begin
      run_reference();
    end
    drive_image();
    wait_quiet(DRAIN_CYCLES);
    read_counters();
    compare_with_reference();
  endtask

  // Arches whose stale labels were absorbed many label changes before.
  task automatic test_arches(input string variant, input int repeat_count);
    int objects;
    int events;
    bit listed;
    if (variant != "a" && variant != "b" && variant != "c")
      bench_error({"unknown arch variant ", variant});
    configure_nested();
    arches_image(variant, repeat_count);

    // Each arch is one rejected object, or one clean object in variant c,
    // and variant b gives one object over all of them.
    objects = repeat_count * ((variant == "b") ? 1 : ARCHES);
    events  = (variant == "c") ? 0 : objects;
    run_reference();
    listed = reference_counts[OBJECTS] == objects && expected_min.size() == events
             && reference_counts[LABELS_EXHAUSTED] == 0 && reference_counts[RUNS_DROPPED] == 0
             && reference_counts[CHILDREN_DROPPED] == 0;
    for (int index = 0; index < expected_min.size() && listed; index++) begin
      int first;
      int last;
      first = (variant == "b") ? 0 : ARCH_PITCH * (index % ARCHES);
      last  = (variant == "b") ? ARCH_PITCH * ARCHES - 1 : first + 4;
      if (expected_min[index] != first || expected_max[index] != last)
        listed = 1'b0;
    end
    if (!listed)
      report_failure($sformatf("reference does not give %0d objects and %0d events with the arch extents", objects,
                               events));
    drive_image();
    wait_quiet(DRAIN_CYCLES);
    read_counters();
    compare_with_reference();
  endtask

  // Fold traffic at the limits, checked against the reference.
  task automatic test_dense_limit(input int pattern);
    configure_nested();
    limit_image(pattern);
    run_reference();
    if (reference_counts[LABELS_EXHAUSTED] != 0 || reference_counts[RUNS_DROPPED] != 0)
      report_failure("reference image leaves the label or run limits");
    drive_image();
    wait_quiet(DRAIN_CYCLES);
    read_counters();
    compare_with_reference();
  endtask

  // PCLK stops inside a line and a soft reset is written during the stop.
  task automatic test_fifo_stop(input int only_stop);
    int stops [4] = '{6, 3, 10, 14};
    configure(16'h0064, 16'h0064, 16'h0064);
    clear_image();
    zero_lines(2);
    void'(add_line(LINE_PIXELS));
    for (int x = 300; x <= 339; x++)
      image[2][x] = 8'd255;
    zero_lines(2);

    foreach (stops[index]) begin
      if (only_stop > 0 && stops[index] != only_stop)
        continue;
      $display("stop after pixel %0d", stops[index]);
      received_min.delete();
      received_max.delete();
      for (int line = 0; line < line_count; line++) begin
        if (line == 2) begin
          stop_after   = stops[index];
          stop_control = SOFT_RESET;
        end
        drive_line(line, BLANKING);
      end
      wait_quiet(DRAIN_CYCLES);
      read_counters();
      expect_no_events($sformatf("with the stop after pixel %0d", stops[index]));
      expect_counter(OBJECTS, 0);
      expect_counter(REJECTS, 0);
      expect_counter(QUEUE_FULL, 0);
      expect_counter_within(PIXELS_DROPPED, LINE_PIXELS - stops[index], LINE_PIXELS - stops[index] + IN_FLIGHT);
      clear_counters();
    end
  endtask

  // PCLK stops a few edges after a short line, and a soft reset or a BIST run follows.
  task automatic test_fifo_idle_reset();
    int          edges    [2] = '{4, 45};
    logic [15:0] controls [2] = '{SOFT_RESET, BIST_START};
    configure_nested();
    clear_image();
    void'(add_line(600));
    zero_lines(2);

    foreach (controls[kind])
      foreach (edges[index]) begin
        string action;
        action = (controls[kind] == SOFT_RESET) ? "soft reset" : "BIST run";
        $display("%s with PCLK stopped %0d edges after a 600-pixel line", action, edges[index]);
        received_min.delete();
        received_max.delete();
        drive_line(0, BLANKING);
        repeat (edges[index]) @(posedge PCLK);
        #(PIXEL_DELAY);
        stop_camera(controls[kind]);
        drive_line(1, BLANKING);
        drive_line(2, BLANKING);
        wait_quiet(DRAIN_CYCLES);
        read_counters();
        expect_no_events("after a line of zeros");
        expect_counter(PIXELS_DROPPED, 0);
        expect_counter(BIST_LINES_LOST, 0);
        expect_counter(QUEUE_FULL, 0);
        clear_counters();
      end
  endtask

  // A soft reset inside a line. The reset starts within 8 CLK cycles of the
  // 32nd SCK edge, so a pixel inside that window may go either way, and the
  // pixels that arrived up to 2 PCLK and 3 CLK cycles before the reset and
  // were not yet delivered are counted with those that follow.
  task automatic reset_inside_line(input real period, input int write_pixel);
    int low;
    int high;
    pclk_period = period;
    clear_image();
    zero_lines(1);
    received_min.delete();
    received_max.delete();
    write_at_pixel = write_pixel;
    write_value    = SOFT_RESET;
    drive_line(0, BLANKING);
    wait_quiet(200);

    high = pixels_after(frame_end_time - 2.0 * period - 3.0 * clk_period, LINE_PIXELS);
    low  = pixels_after(frame_end_time + WRITE_WINDOW * clk_period, LINE_PIXELS);
    $display("PCLK %0.1f ns: %0d pixels from 2 PCLK and 3 CLK cycles before the 32nd SCK edge, %0d from 8 CLK cycles after it", period, high, low);
    read_counters();
    expect_counter_within(PIXELS_DROPPED, low, high);
    expect_no_events("after a line of zeros");
    clear_counters();
  endtask

  task automatic test_fifo_slow_reset();
    configure_nested();
    reset_inside_line(100.0, 600);
  endtask

  task automatic test_inflight_reset(input real only_period);
    real periods [2] = '{25.0, 50.0};
    configure_nested();
    foreach (periods[index])
      if (only_period <= 0.0 || periods[index] == only_period)
        reset_inside_line(periods[index], 1024 - $rtoi(32.0 * 2.0 * SCK_HALF / periods[index]));
  endtask

  // A line that arrives during the March and is still arriving when it ends.
  task automatic test_inflight_bist();
    real write_time;
    configure_nested();
    spi_write(REG_IRQ_ENABLE, 16'h0180);
    clear_image();
    zero_lines(1);

    spi_write(REG_CONTROL, BIST_START);
    write_time    = frame_end_time;
    irq_rise_time = -1.0;
    #(write_time + (BIST_LINE_DELAY - BLANKING) * clk_period - $realtime);
    drive_line(0, BLANKING);
    $display("line from %0.1f to %0.1f ns, BIST_START at %0.1f ns, IRQ rose at %0.1f ns", pixel_time[0],
             pixel_time[LINE_PIXELS - 1], write_time, irq_rise_time);

    wait_bist();
    if (irq_rise_time < pixel_time[0] || irq_rise_time > pixel_time[LINE_PIXELS - 1])
      report_failure($sformatf("the BIST run did not end during the line (IRQ rose at %0.1f ns)", irq_rise_time));
    wait_quiet(DRAIN_CYCLES);
    read_counters();
    expect_counter(PIXELS_DROPPED, LINE_PIXELS);
    expect_counter(BIST_LINES_LOST, 1);
    expect_counter(LINES, 0);
    expect_no_events("after a lost line");
  endtask

  // RSTN pulse inside a frame with CSN low, SCK at 80 ns high and 80 ns low.
  task automatic test_spi_rstn();
    logic [31:0] aborted;
    logic [31:0] following;
    real         half;
    aborted   = 32'h840001FF;
    following = 32'h88000155;
    half      = 80.0;

    // first 8 bits of the aborted frame
    CSN = 1'b0;
    for (int position = 31; position >= 24; position--) begin
      MOSI = aborted[position];
      #(half);
      SCK = 1'b1;
      #(half);
      SCK = 1'b0;
    end

    // RSTN over one SCK cycle, with SCK low at both edges
    MOSI = 1'b0;
    #(20.0);
    RSTN = 1'b0;
    #(half - 20.0);
    SCK = 1'b1;
    #(half);
    SCK = 1'b0;
    #(20.0);
    RSTN = 1'b1;

    // 32 more SCK cycles, then CSN high
    MOSI = following[31];
    #(half - 20.0);
    SCK = 1'b1;
    #(half);
    SCK = 1'b0;
    for (int position = 30; position >= 0; position--) begin
      MOSI = following[position];
      #(half);
      SCK = 1'b1;
      #(half);
      SCK = 1'b0;
    end
    MOSI = 1'b0;
    #(half);
    CSN = 1'b1;
    #(half);

    expect_register(REG_THRESH_OBJECT, 16'h0000, "after a frame begun before RSTN rose with CSN low");
    expect_register(REG_IRQ_ENABLE, 16'h0000, "after a frame cut by RSTN");

    // first frame after RSTN with CSN high through the reset
    RSTN = 1'b0;
    repeat (RESET_CYCLES) @(posedge CLK);
    #(clk_period / 4.0);
    RSTN = 1'b1;
    @(posedge CLK);
    #1;
    spi_write(REG_THRESH_OBJECT, 16'h0123);
    expect_register(REG_THRESH_OBJECT, 16'h0123, "after a write that began in the first CLK cycle after RSTN");
    expect_register(REG_ID, 16'hCC10, "after RSTN");

    // reads in test mode
    test_mode_read(REG_ID, 16'hCC10);
    test_mode_read(REG_THRESH_OBJECT, 16'h0000);
    expect_register(REG_ID, 16'hCC10, "after leaving test mode");
  endtask

  // In test mode the SPI shifter runs on CLK from the RSTN rise, and MISO
  // leaves a rising-edge copy of its falling-edge register. Each bit is
  // therefore read a quarter period after the CLK edge that samples MOSI.
  task automatic test_mode_read(input logic [6:0] address, input logic [15:0] expected);
    logic [31:0] word;
    logic [31:0] received;
    word      = {1'b0, address, 8'h00, 16'h0000};
    received  = '0;
    TEST_MODE = 1'b1;
    CSN       = 1'b0;
    RSTN      = 1'b0;
    repeat (RESET_CYCLES) @(posedge CLK);
    MOSI = word[31];
    #(clk_period / 4.0);
    RSTN = 1'b1;

    for (int position = 31; position >= 0; position--) begin
      @(posedge CLK);
      #(clk_period / 4.0);
      received[position] = MISO;
      #(clk_period / 4.0);
      MOSI = (position > 0) ? word[position - 1] : 1'b0;
    end

    repeat (WRITE_WINDOW) @(posedge CLK);
    #(clk_period / 4.0);
    CSN = 1'b1;
    @(posedge CLK);
    #(clk_period / 4.0);
    TEST_MODE = 1'b0;
    @(posedge CLK);
    #1;

    if (received[31:16] != 16'h0000 || received[15:0] != expected)
      report_failure($sformatf("test mode read of %02h gives MISO %08h, expected %04h", address, received, expected));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main_sequence
    int    only_stop;
    real   only_period;
    int    seed;
    int    pattern;
    int    cut_length;
    int    child_start;
    int    child_step;
    int    next_step;
    int    split;
    int    cut_child_step;
    int    next_length;
    int    comb;
    string arch_variant;
    int    repeat_count;

    if (!$value$plusargs("test=%s", test_name))
      abort("no +test= given");
    void'($value$plusargs("period_ns=%f", clk_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h1 : seed;
    only_stop = 0;
    void'($value$plusargs("stop=%d", only_stop));
    only_period = 0.0;
    void'($value$plusargs("pclk_ns=%f", only_period));
    if (only_period > 0.0)
      pclk_period = only_period;
    void'($value$plusargs("pclk_offset=%f", pclk_offset));
    pattern = 0;
    void'($value$plusargs("pattern=%d", pattern));
    cut_length = 1180;
    void'($value$plusargs("cut_length=%d", cut_length));
    child_start = 1185;
    void'($value$plusargs("child_start=%d", child_start));
    child_step = 8;
    void'($value$plusargs("child_step=%d", child_step));
    next_step = 36;
    void'($value$plusargs("next_step=%d", next_step));
    split = 0;
    void'($value$plusargs("split=%d", split));
    cut_child_step = 0;
    void'($value$plusargs("cut_child_step=%d", cut_child_step));
    next_length = LINE_PIXELS;
    void'($value$plusargs("next_length=%d", next_length));
    comb = 0;
    void'($value$plusargs("comb=%d", comb));
    void'($value$plusargs("rule0=%d", rule0_setting));
    arch_variant = "a";
    void'($value$plusargs("arch_variant=%s", arch_variant));
    repeat_count = 1;
    void'($value$plusargs("repeat=%d", repeat_count));
    $display("test %s: CLK %0.3f ns, seed %0d", test_name, clk_period, seed);
    bench_started = 1'b1;

    repeat (RESET_CYCLES) @(posedge CLK);
    #(clk_period / 4.0);
    RSTN = 1'b1;
    @(posedge CLK);
    #1;

    case (test_name)
      "plain"             : test_plain();
      "short_line"        : test_short_line(1'b0);
      "short_line_random" : test_short_line(1'b1);
      "fifo_stop"         : test_fifo_stop(only_stop);
      "fifo_idle_reset"   : test_fifo_idle_reset();
      "fifo_slow_reset"   : test_fifo_slow_reset();
      "inflight_bist"     : test_inflight_bist();
      "inflight_reset"    : test_inflight_reset(only_period);
      "dense_texture"     : test_dense(1'b0);
      "dense_random"      : test_dense(1'b1);
      "dense_limit"       : test_dense_limit(pattern);
      "cut_children"      : test_cut_children(child_step, next_step, cut_length, child_start,
                                              split != 0, cut_child_step, next_length, comb != 0);
      "arches"            : test_arches(arch_variant, repeat_count);
      "spi_rstn"          : test_spi_rstn();
      default             : abort({"unknown test ", test_name});
    endcase
    finish_bench();
  end

`ifdef PIN_TRACE
  // Trace of line starts, closes and folds, for reading a run by hand.
  int trace_cycle = 0;
  logic trace_lval;
  always @(posedge CLK) begin
    trace_cycle++;
    trace_lval <= LVAL;
    if (LVAL !== trace_lval) $display("T %0d LVAL %b", trace_cycle, LVAL);
    if (dut.u_object.u_core.line_start_now) $display("T %0d object line_start", trace_cycle);
    if (dut.u_defect.u_core.line_start_now) $display("T %0d defect line_start", trace_cycle);
    if (dut.u_severe.u_core.line_start_now) $display("T %0d severe line_start", trace_cycle);
    if (dut.defect_close_valid && dut.defect_close_ready) $display("T %0d defect close", trace_cycle);
    if (dut.severe_close_valid && dut.severe_close_ready) $display("T %0d severe close", trace_cycle);
    if (dut.object_close_valid && dut.object_close_ready) $display("T %0d object close", trace_cycle);
    if (dut.fold_valid && dut.fold_ready) $display("T %0d fold %0d", trace_cycle, dut.fold_op);
    if (|dut.cnt_dispatch_queue_full) $display("T %0d queue_full %b", trace_cycle, dut.cnt_dispatch_queue_full);
  end
`endif
endmodule

// ============================================================================
// pixel_input_tb.sv : unit testbench of capture, pixel FIFO and intake
// ============================================================================
`timescale 1ns/1ps

module pixel_input_tb;
  import labeler_pkg::*;

  // ---- Ports -----------------------------------------------------------------
  logic              pclk = 1'b0;
  logic              pclk_rst_n = 1'b0;
  logic              lval = 1'b0;
  logic [7:0]        data = '0;
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              intake_stop = 1'b0;
  logic              intake_stopped;
  logic              idle;
  logic              pixel_valid;
  logic              pixel_first;
  logic              pixel_last;
  logic [X_BITS-1:0] pixel_x;
  logic [7:0]        pixel_value;
  logic              line_cut;
  logic              cnt_lines;
  logic              cnt_lines_cut;
  logic              cnt_pixels_dropped;
  logic              cnt_queue_full;
  logic              cnt_bist_lines_lost;

  pixel_input dut (.*);

  // ---- Clocks ------------------------------------------------------------------
  real pclk_half = 4.348;

  always #4.348 clk = !clk;

  // The camera clock phase follows the seed, so each seed crosses the
  // pointers at a different offset.
  real pclk_phase;

  initial begin
    pclk_phase = 0.1 + real'($urandom_range(0, 85)) / 10.0;
    #(pclk_phase);
    forever #(pclk_half) pclk = !pclk;
  end

  // ---- Line list -----------------------------------------------------------------
  // must: delivered whole; cut: delivered, may end early by a cut; maybe:
  // delivered whole or not at all; never: not delivered
  typedef enum int {MUST, CUT, MAYBE, NEVER} fate_t;

  typedef struct {
    int    id;
    int    length;
    fate_t fate;
  } line_t;

  line_t lines [$];
  int    next_id = 0;
  int    errors = 0;

  function automatic logic [7:0] pixel_of(input int id, input int x);
    return 8'(id * 7 + x * 13 + (x >> 8));
  endfunction

  // ---- Counters ---------------------------------------------------------------------
  int count_lines = 0;
  int count_cut = 0;
  int count_dropped = 0;
  int count_queue_full = 0;
  int count_lost = 0;

  // Outputs count only once reset has acted on them.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen = 1'b1;
    if (reset_seen && rst_n) begin
      count_lines      += int'(cnt_lines);
      count_cut        += int'(cnt_lines_cut);
      count_dropped    += int'(cnt_pixels_dropped);
      count_queue_full += int'(cnt_queue_full);
      count_lost       += int'(cnt_bist_lines_lost);
    end
  end

  // ---- Pixel checker -----------------------------------------------------------------
  int    delivered = 0;
  int    current = -1;
  line_t active;
  int    x_next = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      current = -1;
    end else begin
      if (pixel_valid && pixel_first) begin
        if (current >= 0) begin
          $display("FAIL: first pixel inside line %0d", active.id);
          errors++;
        end
        current = -1;
        while (lines.size() != 0 && current < 0) begin
          if (8'(lines[0].id * 7) == pixel_value) begin
            active  = lines.pop_front();
            current = active.id;
          end else if (lines[0].fate == MUST || lines[0].fate == CUT) begin
            $display("FAIL: line %0d missing", lines[0].id);
            errors++;
            void'(lines.pop_front());
          end else begin
            void'(lines.pop_front());
          end
        end
        if (current < 0) begin
          $display("FAIL: unknown line with first value %0d", pixel_value);
          errors++;
        end else if (active.fate == NEVER) begin
          $display("FAIL: line %0d delivered", active.id);
          errors++;
        end
        x_next = 0;
      end
      if (pixel_valid && current >= 0) begin
        if (int'(pixel_x) != x_next || pixel_value != pixel_of(active.id, x_next)) begin
          $display("FAIL: line %0d pixel %0d = %0d, expected x %0d value %0d", active.id,
                   pixel_x, pixel_value, x_next, pixel_of(active.id, x_next));
          errors++;
        end
        x_next++;
        if (pixel_last) begin
          if (x_next != 2048 || active.length < 2048) begin
            $display("FAIL: line %0d ended at %0d", active.id, x_next);
            errors++;
          end
          delivered++;
          current = -1;
        end
      end else if (pixel_valid) begin
        $display("FAIL: pixel outside a line");
        errors++;
      end
      if (line_cut) begin
        if (current < 0) begin
          $display("FAIL: cut outside a line");
          errors++;
        end else if (active.fate != CUT && x_next != active.length) begin
          $display("FAIL: line %0d of %0d cut at %0d", active.id, active.length, x_next);
          errors++;
        end
        delivered++;
        current = -1;
      end
    end
  end

  // ---- Camera model -------------------------------------------------------------------
  task automatic blank(input int cycles);
    repeat (cycles) begin
      @(negedge pclk);
      lval = 1'b0;
    end
  endtask

  task automatic send(input int length, input fate_t fate);
    line_t item;
    item = '{next_id, length, fate};
    lines.push_back(item);
    next_id++;
    for (int x = 0; x < length; x++) begin
      @(negedge pclk);
      lval = 1'b1;
      data = pixel_of(item.id, x);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_count(input string name, input int seen, input int expected);
    if (seen != expected) begin
      $display("FAIL: %s %0d, expected %0d", name, seen, expected);
      errors++;
    end
  endtask

  // ---- Test sequence -----------------------------------------------------------------
  int base_lines;
  int base_cut;
  int base_dropped;
  int lengths [10] = '{2048, 2048, 100, 2048, 2100, 1, 2047, 2049, 2048, 2200};

  initial begin
    wait_clk(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(2);
    @(negedge pclk);
    pclk_rst_n = 1'b1;
    blank(20);

    // Same clock rate, then the slowest camera clock
    foreach (lengths[index]) begin
      send(lengths[index], MUST);
      blank(52 + index);
    end
    pclk_half = 6.25;
    foreach (lengths[index]) begin
      send(lengths[index], MUST);
      blank(52);
    end
    blank(20);
    wait_clk(50);
    expect_count("LINES", count_lines, 20);
    expect_count("LINES_CUT", count_cut, 6);
    expect_count("PIXELS_DROPPED", count_dropped, 2 * (52 + 1 + 152));
    expect_count("delivered", delivered, 20);

    // A camera clock faster than CLK overflows the FIFO and cuts the line
    pclk_half = 3.0;
    send(2048, CUT);
    blank(52);
    pclk_half = 4.348;
    send(2048, MUST);
    blank(52);
    wait_clk(50);
    if (count_queue_full == 0) begin
      $display("FAIL: no FIFO overflow at a 6 ns camera clock");
      errors++;
    end
    expect_count("LINES_CUT after overflow", count_cut, 7);

    // Camera reset in mid-line, released while LVAL is still high
    base_lines   = count_lines;
    base_cut     = count_cut;
    base_dropped = count_dropped;
    fork
      send(2048, CUT);
      begin
        repeat (700) @(negedge pclk);
        pclk_rst_n = 1'b0;
        repeat (300) @(negedge pclk);
        pclk_rst_n = 1'b1;
      end
    join
    blank(52);
    send(2048, MUST);
    blank(52);
    wait_clk(50);
    expect_count("LINES after camera reset", count_lines - base_lines, 2);
    expect_count("LINES_CUT after camera reset", count_cut - base_cut, 1);
    expect_count("PIXELS_DROPPED after camera reset", count_dropped - base_dropped, 0);

    // Camera reset between lines, first line right after the release
    @(negedge pclk);
    pclk_rst_n = 1'b0;
    repeat (20) @(negedge pclk);
    pclk_rst_n = 1'b1;
    blank(4);
    send(2048, MUST);
    blank(52);

    // Datapath reset in mid-line: the rest of the line is dropped
    base_lines   = count_lines;
    base_dropped = count_dropped;
    fork
      send(2048, CUT);
      begin
        repeat (1000) @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    blank(52);
    send(2048, MUST);
    blank(52);
    wait_clk(50);
    expect_count("LINES after datapath reset", count_lines - base_lines, 1);
    if (count_dropped - base_dropped < 1000 || count_dropped - base_dropped > 1100) begin
      $display("FAIL: %0d pixels dropped for the cut line", count_dropped - base_dropped);
      errors++;
    end

    // A line that starts during a datapath reset is dropped, and a line
    // whose LVAL rises a few cycles after the reset is taken
    base_dropped = count_dropped;
    @(negedge clk);
    rst_n = 1'b0;
    blank(2);
    send(300, NEVER);
    @(negedge clk);
    rst_n = 1'b1;
    blank(8);
    send(2048, MUST);
    blank(52);
    wait_clk(50);
    expect_count("PIXELS_DROPPED in datapath reset", count_dropped - base_dropped, 300);

    // Intake stop: the running line ends, later lines are dropped
    base_lines   = count_lines;
    base_dropped = count_dropped;
    fork
      send(2048, MUST);
      begin
        repeat (500) @(negedge clk);
        intake_stop = 1'b1;
        repeat (10) @(negedge clk);
        if (intake_stopped) begin
          $display("FAIL: intake stopped in mid-line");
          errors++;
        end
      end
    join
    blank(52);
    wait_clk(20);
    if (!intake_stopped || !idle) begin
      $display("FAIL: intake not stopped after the line end");
      errors++;
    end
    send(2048, NEVER);
    blank(52);
    fork
      send(1000, NEVER);
      begin
        repeat (400) @(negedge clk);
        intake_stop = 1'b0;
      end
    join
    blank(52);
    send(2048, MUST);
    blank(52);
    wait_clk(50);
    expect_count("LINES around intake stop", count_lines - base_lines, 2);
    expect_count("BIST_LINES_LOST", count_lost, 2);
    expect_count("PIXELS_DROPPED around intake stop", count_dropped - base_dropped, 3048);

    // Both sides reset together, first line at once
    @(negedge clk);
    rst_n      = 1'b0;
    pclk_rst_n = 1'b0;
    wait_clk(4);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    pclk_rst_n = 1'b1;
    blank(8);
    send(2048, MUST);
    blank(52);
    wait_clk(50);

    if (lines.size() != 0 && lines[lines.size() - 1].fate == MUST) begin
      $display("FAIL: %0d lines not delivered", lines.size());
      errors++;
    end
    if (!idle) begin
      $display("FAIL: not idle at the end");
      errors++;
    end
    $display("camera clock phase %0.1f ns: lines %0d, cut %0d, dropped %0d, queue full %0d, lost %0d",
             pclk_phase, count_lines, count_cut, count_dropped, count_queue_full, count_lost);
    if (errors == 0)
      $display("PASS pixel_input_tb");
    else
      $display("FAIL pixel_input_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL pixel_input_tb: watchdog");
    $finish;
  end

endmodule

// ============================================================================
// progress_handover_tb.sv : defect level prog_ at the close handover
// ============================================================================
`timescale 1ns/1ps
module progress_handover_tb;
  import labeler_pkg::*;

  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int GAP_CYCLES    = 3;
  localparam int WATCHDOG      = 4000;

  // ==========================================================================
  // Partition
  // ==========================================================================
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [3:0]              scan_out;
  logic                    run_valid = 1'b0;
  logic                    run_ready;
  logic [1:0]              run_type = '0;
  logic [X_BITS-1:0]       run_start = '0;
  logic [X_BITS-1:0]       run_end = '0;
  logic [RUN_SUM_BITS-1:0] run_sum = '0;
  logic [PEAK_BITS-1:0]    run_peak = '0;
  logic [LABEL_BITS-1:0]   run_parent = '0;
  logic                    close_valid;
  logic                    close_ready = 1'b0;
  logic [LINE_BITS-1:0]    close_line;
  logic [X_BITS-1:0]       close_x;
  logic [LABEL_BITS-1:0]   close_parent;
  logic [AREA_BITS-1:0]    close_area;
  logic [SUM_BITS-1:0]     close_sum;
  logic [PEAK_BITS-1:0]    close_peak;
  logic [LINE_BITS-1:0]    prog_line;
  logic [PROG_X_BITS-1:0]  prog_x;
  logic                    stat_run_dropped;
  logic                    stat_label_exhausted;
  logic                    stat_saturated;
  logic                    stat_idle;
  logic [3:0]              bist_fail;

  defect_labeler dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'b0), .scan_out (scan_out),
    .run_valid (run_valid), .run_ready (run_ready), .run_type (run_type), .run_start (run_start),
    .run_end (run_end), .run_sum (run_sum), .run_peak (run_peak), .run_parent (run_parent),
    .close_valid (close_valid), .close_ready (close_ready), .close_line (close_line), .close_x (close_x),
    .close_parent (close_parent), .close_area (close_area), .close_sum (close_sum), .close_peak (close_peak),
    .prog_line (prog_line), .prog_x (prog_x),
    .stat_run_dropped (stat_run_dropped), .stat_label_exhausted (stat_label_exhausted),
    .stat_saturated (stat_saturated), .stat_idle (stat_idle),
    .bist_en (1'b0), .bist_op (BIST_IDLE), .bist_port (1'b0), .bist_addr (9'd0), .bist_data (1'b0),
    .bist_clear (1'b0), .bist_inject (4'h0), .bist_fail (bist_fail)
  );

  real clk_period = 8.696;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = !clk;
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  typedef struct {
    int line;
    int x;
    bit last;
  } pixel_t;

  string    test_name;
  int       cycle = 0;
  int       errors = 0;
  pixel_t   expected[$];
  int       closes_taken = 0;
  int       last_taken = -1;
  bit       tracing;

  function automatic bit covers(input int line, input int x, input pixel_t close);
    return close.line < line || close.line == line && close.x <= x;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ---- Closes and the progress around them, sampled at each edge ----
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tracing)
      $display("%0d ready %0d close %0d %0d,%0d prog %0d,%0d idle %0d", cycle, close_ready, close_valid,
               close_line, close_x, prog_line, prog_x, stat_idle);
    if (rst_n && close_valid && close_ready) begin
      if (closes_taken >= expected.size())
        fail($sformatf("unexpected close at line %0d, x %0d", close_line, close_x));
      else if (int'(close_line) != expected[closes_taken].line || int'(close_x) != expected[closes_taken].x)
        fail($sformatf("close %0d at line %0d, x %0d, expected line %0d, x %0d", closes_taken, close_line, close_x,
                       expected[closes_taken].line, expected[closes_taken].x));
      closes_taken++;
      last_taken = cycle;
    end
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      $finish;
    end
  end

  // Never ahead of a close that is still waiting on close_
  always @(negedge clk) begin
    if (rst_n && closes_taken < expected.size() && prog_line != '1
        && covers(int'(prog_line), int'(prog_x), expected[closes_taken]))
      fail($sformatf("prog_ at line %0d, x %0d covers close %0d at line %0d, x %0d before its handover", prog_line,
                     prog_x, closes_taken, expected[closes_taken].line, expected[closes_taken].x));
  end

  // ==========================================================================
  // Stream
  // ==========================================================================
  task automatic send(input logic [1:0] kind, input int start, input int last);
    @(negedge clk);
    run_valid  = 1'b1;
    run_type   = kind;
    run_start  = X_BITS'(start);
    run_end    = X_BITS'(last);
    run_sum    = kind == ITEM_RUN ? RUN_SUM_BITS'(8 * (last - start + 1)) : '0;
    run_peak   = kind == ITEM_RUN ? PEAK_BITS'(8) : '0;
    run_parent = '0;
    do
      @(posedge clk);
    while (!run_ready);
    @(negedge clk);
    run_valid = 1'b0;
  endtask

  // The closes wait on close_ until the stream has been quiet for a while,
  // so every progress step that the stream promised is held inside. Each
  // close then goes with one cycle of close_ready, and the last close that
  // a held step covers (marked last) must move prog_ past it at the same edge.
  task automatic release_closes(input int count, input int step_line, input int step_x);
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (!close_valid)
      fail("no close waiting after the stream went quiet");
    if (prog_line == LINE_BITS'(step_line) && int'(prog_x) >= step_x)
      fail($sformatf("prog_ at line %0d, x %0d before the closes were taken", prog_line, prog_x));
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      close_ready = 1'b1;
      @(negedge clk);
      close_ready = 1'b0;
      if (last_taken != cycle - 1)
        fail($sformatf("close %0d was not taken with close_ready high", closes_taken));
      else if (expected[closes_taken - 1].last && !covers(int'(prog_line), int'(prog_x), expected[closes_taken - 1]))
        fail($sformatf("prog_ at line %0d, x %0d after the edge that took close %0d at line %0d, x %0d",
                       prog_line, prog_x, closes_taken - 1, expected[closes_taken - 1].line,
                       expected[closes_taken - 1].x));
      repeat (GAP_CYCLES) @(negedge clk);
    end
  endtask

  task automatic expect_progress(input int line, input int x);
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (prog_line != LINE_BITS'(line) || prog_x != PROG_X_BITS'(x))
      fail($sformatf("prog_ at line %0d, x %0d when quiet, expected line %0d, x %0d", prog_line, prog_x, line, x));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    tracing = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "held";
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    case (test_name)
      // One region on line 0, closed by the LINE_END of an empty line 1
      "held": begin
        expected.push_back('{line: 1, x: 104, last: 1'b1});
        send(ITEM_LINE_START, 0, 0);
        send(ITEM_RUN, 100, 103);
        send(ITEM_LINE_END, 0, 0);
        send(ITEM_LINE_START, 0, 0);
        send(ITEM_LINE_END, 0, 0);
        release_closes(1, 1, 2048);
        expect_progress(1, 2048);
      end

      // The same region closed by a MARK, with the LINE_END after the handover
      "held_mark": begin
        expected.push_back('{line: 1, x: 104, last: 1'b1});
        send(ITEM_LINE_START, 0, 0);
        send(ITEM_RUN, 100, 103);
        send(ITEM_LINE_END, 0, 0);
        send(ITEM_LINE_START, 0, 0);
        send(ITEM_MARK, 0, 110);
        release_closes(1, 1, 110);
        expect_progress(1, 110);
        send(ITEM_LINE_END, 0, 0);
        expect_progress(1, 2048);
      end

      // Two closes ahead of one progress step
      "held_two": begin
        expected.push_back('{line: 1, x: 104, last: 1'b0});
        expected.push_back('{line: 1, x: 204, last: 1'b1});
        send(ITEM_LINE_START, 0, 0);
        send(ITEM_RUN, 100, 103);
        send(ITEM_RUN, 200, 203);
        send(ITEM_LINE_END, 0, 0);
        send(ITEM_LINE_START, 0, 0);
        send(ITEM_LINE_END, 0, 0);
        release_closes(2, 1, 2048);
        expect_progress(1, 2048);
      end

      // Two closes, each covered by its own progress step
      "held_steps": begin
        expected.push_back('{line: 1, x: 104, last: 1'b1});
        expected.push_back('{line: 1, x: 204, last: 1'b1});
        send(ITEM_LINE_START, 0, 0);
        send(ITEM_RUN, 100, 103);
        send(ITEM_RUN, 200, 203);
        send(ITEM_LINE_END, 0, 0);
        send(ITEM_LINE_START, 0, 0);
        send(ITEM_MARK, 0, 150);
        repeat (SETTLE_CYCLES) @(negedge clk);
        send(ITEM_MARK, 0, 250);
        send(ITEM_LINE_END, 0, 0);
        release_closes(2, 1, 2048);
        expect_progress(1, 2048);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (closes_taken != expected.size())
      fail($sformatf("%0d closes taken, %0d expected", closes_taken, expected.size()));
    $display("test %s: %0d closes, %0d cycles", test_name, closes_taken, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule

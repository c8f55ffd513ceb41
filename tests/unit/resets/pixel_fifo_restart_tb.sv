// ============================================================================
// pixel_fifo_restart_tb.sv : FIFO restart with stopped and slow PCLK
// ============================================================================
`timescale 1ns/1ps

module pixel_fifo_restart_tb;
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
  // PCLK stops low while pclk_run is 0, and its half period can change
  // between lines.
  real  pclk_half = 6.25;
  logic pclk_run = 1'b1;

  always #4.348 clk = !clk;

  initial begin
    #(0.1 + real'($urandom_range(0, 85)) / 10.0);
    forever begin
      if (pclk_run) begin
        #(pclk_half) pclk = 1'b1;
        #(pclk_half) pclk = 1'b0;
      end else begin
        @(pclk_run);
      end
    end
  end

  // ---- Line list -----------------------------------------------------------------
  // MUST: delivered whole. CUT: may be delivered up to a datapath reset.
  // NEVER: no pixel delivered.
  typedef enum int {MUST, CUT, NEVER} fate_t;

  typedef struct {
    int    id;
    int    length;
    fate_t fate;
  } line_t;

  line_t lines [$];
  int    next_id = 1;
  int    errors = 0;

  function automatic logic [7:0] pixel_of(input int id, input int x);
    return 8'(id * 7 + x * 13 + (x >> 8));
  endfunction

  // ---- Counters ---------------------------------------------------------------------
  // A pixel that meets the first cycle of a datapath reset goes to units in
  // reset, so it counts as dropped and not as delivered.
  int   count_lines = 0;
  int   count_dropped = 0;
  int   count_lost = 0;
  int   sent = 0;
  int   delivered = 0;
  logic started = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      count_lines   += int'(cnt_lines);
      count_dropped += int'(cnt_pixels_dropped);
      count_lost    += int'(cnt_bist_lines_lost);
      delivered     += int'(pixel_valid && rst_n);
    end
  end

  // ---- Pixel checker -----------------------------------------------------------------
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
          end else if (lines[0].fate == MUST) begin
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
        if (pixel_last)
          current = -1;
      end else if (pixel_valid) begin
        $display("FAIL: pixel outside a line, value %0d", pixel_value);
        errors++;
      end
      if (line_cut) begin
        if (current >= 0 && active.fate == MUST && x_next != active.length) begin
          $display("FAIL: line %0d cut at %0d", active.id, x_next);
          errors++;
        end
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

  // Sends pixels first to last - 1 of a line that is already listed.
  task automatic send_part(input line_t item, input int first, input int last);
    for (int x = first; x < last; x++) begin
      @(negedge pclk);
      lval = 1'b1;
      data = pixel_of(item.id, x);
      sent++;
    end
  endtask

  function automatic line_t add_line(input int length, input fate_t fate);
    line_t item;
    item = '{next_id, length, fate};
    lines.push_back(item);
    next_id++;
    return item;
  endfunction

  task automatic send(input int length, input fate_t fate);
    send_part(add_line(length, fate), 0, length);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic datapath_reset;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (18) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check(input string name, input int seen, input int expected);
    if (seen != expected) begin
      $display("FAIL: %s %0d, expected %0d", name, seen, expected);
      errors++;
    end
  endtask

  // Every pixel sent inside a line is either delivered or counted.
  task automatic settle_and_balance(input string name);
    blank(60);
    wait_clk(4200);
    check({name, ": delivered plus dropped"}, delivered + count_dropped, sent);
  endtask

  // ---- Test sequence -----------------------------------------------------------------
  int    base_lines;
  int    base_dropped;
  int    stop_after [4] = '{3, 6, 10, 14};
  int    edges_after [4] = '{1, 4, 17, 45};
  real   slow_half [3] = '{30.0, 50.0, 500.0};
  int    needed;
  int    kind;
  int    length;
  int    cut_at;
  real   half_choice [5] = '{4.348, 6.25, 20.0, 137.0, 500.0};
  string reset_name;
  line_t item;

  initial begin
    wait_clk(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(2);
    @(negedge pclk);
    pclk_rst_n = 1'b1;
    started = 1'b1;
    blank(20);
    send(2048, MUST);
    blank(52);
    settle_and_balance("start");

    // PCLK stops in a line and a datapath reset comes during the stop
    foreach (stop_after[index]) begin
      base_lines   = count_lines;
      base_dropped = count_dropped;
      send(2048, MUST);
      blank(52);
      item = add_line(2048, CUT);
      send_part(item, 0, stop_after[index]);
      @(posedge pclk);
      pclk_run = 1'b0;
      #300;
      datapath_reset();
      #14700;
      data = pixel_of(item.id, stop_after[index]);
      sent++;
      pclk_run = 1'b1;
      send_part(item, stop_after[index] + 1, 2048);
      blank(52);
      send(2048, MUST);
      blank(52);
      send(2048, MUST);
      settle_and_balance($sformatf("stop after pixel %0d", stop_after[index]));
      // The last pixel before the stop is still in the pad register, so it
      // reaches the FIFO after the reset has started and is dropped too.
      check($sformatf("PIXELS_DROPPED, stop after pixel %0d", stop_after[index]),
            count_dropped - base_dropped, 2049 - stop_after[index]);
    end

    // PCLK stops after a line, with a datapath reset or a BIST stop in the gap
    foreach (edges_after[index]) begin
      base_dropped = count_dropped;
      send(600, MUST);
      blank(edges_after[index]);
      pclk_run = 1'b0;
      #300;
      if (index % 2 == 1) begin
        @(negedge clk);
        intake_stop = 1'b1;
        wait_clk(40);
      end
      datapath_reset();
      @(negedge clk);
      intake_stop = 1'b0;
      #5000;
      pclk_run = 1'b1;
      blank(52);
      send(2048, MUST);
      settle_and_balance($sformatf("stop %0d edges after a line", edges_after[index]));
      check($sformatf("PIXELS_DROPPED, stop %0d edges after a line", edges_after[index]),
            count_dropped - base_dropped, 0);
    end

    // Slow PCLK with a datapath reset inside a line, at several phases
    foreach (slow_half[index]) begin
      pclk_half = slow_half[index];
      for (int phase = 0; phase < 6; phase++) begin
        item = add_line(300, CUT);
        fork
          send_part(item, 0, 300);
          begin
            #(real'(40 + phase * 23) * pclk_half * 2.0 / 3.0 + real'(phase) * 1.7);
            datapath_reset();
          end
        join
        blank(20);
        send(300, MUST);
        blank(20);
      end
      settle_and_balance($sformatf("PCLK %0.0f ns", 2.0 * pclk_half));
    end
    pclk_half = 6.25;

    // A line that arrives during a BIST stop and is still arriving at the
    // datapath reset that ends the run
    base_dropped = count_dropped;
    @(negedge clk);
    intake_stop = 1'b1;
    wait_clk(100);
    fork
      send(2048, NEVER);
      begin
        wait_clk(1800);
        datapath_reset();
        @(negedge clk);
        intake_stop = 1'b0;
      end
    join
    blank(52);
    send(2048, MUST);
    settle_and_balance("BIST stop");
    check("PIXELS_DROPPED, line across the BIST reset", count_dropped - base_dropped, 2048);
    check("BIST_LINES_LOST", count_lost, 1);

    // Random lines, PCLK rates, stops and resets
    for (int round = 0; round < 2; round++) begin
      repeat (40) begin
        pclk_half = half_choice[$urandom_range(0, 4)];
        kind      = $urandom_range(0, round == 0 ? 3 : 4);
        length    = $urandom_range(40, 400);
        cut_at    = $urandom_range(1, length - 1);
        item      = add_line(length, kind == 0 || kind == 3 ? MUST : CUT);
        if ($test$plusargs("trace"))
          $display("%0t line %0d kind %0d PCLK %0.1f length %0d at %0d", $realtime, item.id, kind,
                   2.0 * pclk_half, length, cut_at);
        fork
          begin
            send_part(item, 0, kind >= 2 ? cut_at : length);
            if (kind == 2 || kind == 3) begin
              @(posedge pclk);
              pclk_run = 1'b0;
              @(negedge pclk);
              #($urandom_range(50, 3000));
              if (kind == 2)
                datapath_reset();
              #($urandom_range(50, 3000));
              data = pixel_of(item.id, cut_at);
              sent++;
              pclk_run = 1'b1;
              send_part(item, cut_at + 1, length);
            end else if (kind == 4) begin
              send_part(item, cut_at, length);
            end
            blank(1);
          end
          begin
            if (kind == 1) begin
              #(real'($urandom_range(0, 1000)) / 1000.0 * real'(length) * 2.0 * pclk_half);
              datapath_reset();
            end else if (kind == 4) begin
              #(real'($urandom_range(0, 1000)) / 1000.0 * real'(length - cut_at) * 2.0 * pclk_half);
              @(negedge pclk);
              pclk_rst_n = 1'b0;
              repeat ($urandom_range(1, 30)) @(negedge pclk);
              pclk_rst_n = 1'b1;
            end
          end
        join
        blank($urandom_range(12, 40));
        if (round == 0) begin
          blank(4);
          wait_clk(600);
          check($sformatf("line %0d: delivered plus dropped", item.id), delivered + count_dropped, sent);
        end
      end
      pclk_half = 6.25;
      send(2048, MUST);
      if (round == 0)
        settle_and_balance("random datapath resets and stops");
      else
        blank(60);
    end
    wait_clk(4200);
    if (lines.size() != 0) begin
      $display("FAIL: %0d lines not delivered after the random lines", lines.size());
      errors++;
    end

    // Earliest line taken after a datapath reset, after a PCLK reset and
    // after PCLK resumes from a stop with a datapath reset, at the core
    // period, the camera's 80 MHz and a slow PCLK
    for (int rate = 0; rate < 3; rate++) begin
      pclk_half = rate == 0 ? 4.348 : rate == 1 ? 6.25 : 250.0;
      for (int side = 0; side < 3; side++) begin
        needed = 1;
        for (int gap = 16; gap >= 1; gap--) begin
          base_lines = count_lines;
          blank(20);
          if (side == 0) begin
            datapath_reset();
          end else if (side == 2) begin
            @(posedge pclk);
            pclk_run = 1'b0;
            @(negedge pclk);
            datapath_reset();
            #300;
            pclk_run = 1'b1;
          end else begin
            @(negedge pclk);
            pclk_rst_n = 1'b0;
            repeat (30) @(negedge pclk);
            pclk_rst_n = 1'b1;
          end
          blank(gap);
          item = add_line(64, CUT);
          send_part(item, 0, 64);
          blank(60);
          wait_clk(100);
          if (count_lines == base_lines && needed <= gap)
            needed = gap + 1;
        end
        reset_name = side == 0 ? "datapath" : side == 1 ? "pclk" : "resume";
        $display("FIGURE restart_gap_%s_%0.0fns %0d", reset_name, 2.0 * pclk_half, needed);
        if (needed > 12) begin
          $display("FAIL: no line taken within 12 PCLK cycles of the %s", reset_name);
          errors++;
        end
      end
    end
    lines.delete();
    blank(52);
    send(2048, MUST);
    blank(52);
    wait_clk(4200);

    if (lines.size() != 0) begin
      $display("FAIL: %0d lines not delivered", lines.size());
      errors++;
    end
    $display("lines %0d, dropped %0d, sent %0d, delivered %0d", count_lines, count_dropped,
             sent, delivered);
    if (errors == 0)
      $display("PASS pixel_fifo_restart_tb");
    else
      $display("FAIL pixel_fifo_restart_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL pixel_fifo_restart_tb: watchdog");
    $finish;
  end

endmodule

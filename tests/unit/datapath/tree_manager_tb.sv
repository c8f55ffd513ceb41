// ============================================================================
// tree_manager_tb.sv : unit testbench of the fold channel order
// ============================================================================
`timescale 1ns/1ps

module tree_manager_tb;
  import labeler_pkg::*;

  localparam int LINES = 300;

  // ---- Ports ---------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   defect_close_valid = 1'b0;
  logic                   defect_close_ready;
  logic [LINE_BITS-1:0]   defect_close_line = '0;
  logic [X_BITS-1:0]      defect_close_x = '0;
  logic [LABEL_BITS-1:0]  defect_close_parent = '0;
  logic [AREA_BITS-1:0]   defect_close_area = '0;
  logic [PEAK_BITS-1:0]   defect_close_peak = '0;
  logic [LINE_BITS-1:0]   defect_prog_line = '1;
  logic [PROG_X_BITS-1:0] defect_prog_x = 12'd2048;
  logic                   severe_close_valid = 1'b0;
  logic                   severe_close_ready;
  logic [LINE_BITS-1:0]   severe_close_line = '0;
  logic [X_BITS-1:0]      severe_close_x = '0;
  logic [LABEL_BITS-1:0]  severe_close_parent = '0;
  logic [AREA_BITS-1:0]   severe_close_area = '0;
  logic [PEAK_BITS-1:0]   severe_close_peak = '0;
  logic [LINE_BITS-1:0]   severe_prog_line = '1;
  logic [PROG_X_BITS-1:0] severe_prog_x = 12'd2048;
  logic                   object_close_valid = 1'b0;
  logic                   object_close_ready;
  logic [LABEL_BITS-1:0]  object_close_label = '0;
  logic [LINE_BITS-1:0]   object_close_line = '0;
  logic [X_BITS-1:0]      object_close_x = '0;
  logic [LINE_BITS-1:0]   object_prog_line = '1;
  logic [PROG_X_BITS-1:0] object_prog_x = 12'd2048;
  logic                   fold_valid;
  logic                   fold_ready = 1'b0;
  logic [1:0]             fold_op;
  logic [LABEL_BITS-1:0]  fold_index;
  logic [LINE_BITS-1:0]   fold_line;
  logic [AREA_BITS-1:0]   fold_area;
  logic [PEAK_BITS-1:0]   fold_peak;
  logic                   eval_issue;
  logic                   eval_severe;
  logic [AREA_BITS-1:0]   eval_severe_area;
  logic                   eval_severe_ready = 1'b1;
  logic                   idle;

  tree_manager dut (.*);

  always #4.348 clk = !clk;

  // ---- Close lists per source (0 defect, 1 severe, 2 object) ---------------------
  typedef struct {
    int line;
    int x;
    int index;
    int area;
    int peak;
  } close_t;

  // Kept as three queues: Verilator mishandles a push into an array of queues.
  close_t defect_closes [$];
  close_t severe_closes [$];
  close_t object_closes [$];
  int     progress [3];
  bit     object_at [int];
  int     object_delivered = -1;
  int     errors = 0;
  int     unique_id = 0;

  function automatic int position(input int line, input int x);
    return line * 4096 + x;
  endfunction

  function automatic int total(input int source);
    case (source)
      0:       return defect_closes.size();
      1:       return severe_closes.size();
      default: return object_closes.size();
    endcase
  endfunction

  function automatic close_t get(input int source, input int item);
    case (source)
      0:       return defect_closes[item];
      1:       return severe_closes[item];
      default: return object_closes[item];
    endcase
  endfunction

  // ---- Case generation ------------------------------------------------------------
  task automatic add_close(input int source, input int line, input int x);
    close_t item;
    item.line  = line;
    item.x     = x;
    item.index = (source == 2) ? unique_id % 256 : $urandom_range(0, 255);
    item.area  = unique_id % 65536;
    item.peak  = $urandom_range(0, 255);
    unique_id++;
    if (source == 2)
      object_at[position(line, x)] = 1'b1;
    case (source)
      0:       defect_closes.push_back(item);
      1:       severe_closes.push_back(item);
      default: object_closes.push_back(item);
    endcase
  endtask

  task automatic add_sorted(input int source, input int line, ref int xs [$]);
    int previous;
    xs.sort();
    previous = -1;
    foreach (xs[item]) begin
      // One close per pixel, except several at the last pixel
      if (xs[item] != previous || xs[item] == 2047)
        add_close(source, line, xs[item]);
      previous = xs[item];
    end
  endtask

  task automatic generate_closes();
    int defect_xs [$];
    int severe_xs [$];
    int object_xs [$];
    for (int line = 0; line < LINES; line++) begin
      int quiet;
      quiet = (line % 37 == 5) ? 0 : 1;
      defect_xs.delete();
      severe_xs.delete();
      object_xs.delete();
      repeat (quiet * $urandom_range(0, 4))
        defect_xs.push_back($urandom_range(0, 2047));
      repeat (quiet * $urandom_range(0, 4))
        severe_xs.push_back($urandom_range(0, 2047));
      repeat (quiet * $urandom_range(0, 4))
        object_xs.push_back(($urandom_range(0, 7) == 0) ? 2047 : $urandom_range(0, 2047));
      foreach (object_xs[item]) begin
        if ($urandom_range(0, 1) != 0)
          defect_xs.push_back(object_xs[item]);
        if ($urandom_range(0, 2) == 0)
          severe_xs.push_back(object_xs[item]);
      end
      add_sorted(0, line, defect_xs);
      add_sorted(1, line, severe_xs);
      add_sorted(2, line, object_xs);
    end
  endtask

  // ---- Partition models -------------------------------------------------------------
  // Each sends its closes in order and then reports progress up to a
  // checkpoint, with random delays, so the three sources drift apart.
  task automatic drive_close(input int source, input close_t item);
    @(negedge clk);
    case (source)
      0: begin
        defect_close_valid  = 1'b1;
        defect_close_line   = LINE_BITS'(item.line);
        defect_close_x      = X_BITS'(item.x);
        defect_close_parent = LABEL_BITS'(item.index);
        defect_close_area   = AREA_BITS'(item.area);
        defect_close_peak   = PEAK_BITS'(item.peak);
      end
      1: begin
        severe_close_valid  = 1'b1;
        severe_close_line   = LINE_BITS'(item.line);
        severe_close_x      = X_BITS'(item.x);
        severe_close_parent = LABEL_BITS'(item.index);
        severe_close_area   = AREA_BITS'(item.area);
        severe_close_peak   = PEAK_BITS'(item.peak);
      end
      default: begin
        object_close_valid = 1'b1;
        object_close_label = LABEL_BITS'(item.index);
        object_close_line  = LINE_BITS'(item.line);
        object_close_x     = X_BITS'(item.x);
      end
    endcase
    forever begin
      @(posedge clk);
      if ((source == 0 && defect_close_ready) || (source == 1 && severe_close_ready)
          || (source == 2 && object_close_ready))
        break;
    end
    if (source == 2)
      object_delivered = position(item.line, item.x);
    @(negedge clk);
    defect_close_valid = (source == 0) ? 1'b0 : defect_close_valid;
    severe_close_valid = (source == 1) ? 1'b0 : severe_close_valid;
    object_close_valid = (source == 2) ? 1'b0 : object_close_valid;
  endtask

  task automatic drive_progress(input int source, input int line, input int x);
    @(negedge clk);
    progress[source] = position(line, x);
    case (source)
      0: begin
        defect_prog_line = LINE_BITS'(line);
        defect_prog_x    = PROG_X_BITS'(x);
      end
      1: begin
        severe_prog_line = LINE_BITS'(line);
        severe_prog_x    = PROG_X_BITS'(x);
      end
      default: begin
        object_prog_line = LINE_BITS'(line);
        object_prog_x    = PROG_X_BITS'(x);
      end
    endcase
  endtask

  task automatic partition(input int source);
    int next;
    next = 0;
    for (int line = 0; line < LINES; line++) begin
      int checkpoints [$];
      // Any source may fall well behind the others for a while.
      if ($urandom_range(0, 3) == 0)
        repeat ($urandom_range(20, 120)) @(posedge clk);
      checkpoints.delete();
      for (int item = next; item < total(source) && get(source, item).line == line; item++)
        checkpoints.push_back(get(source, item).x);
      repeat ($urandom_range(0, 3))
        checkpoints.push_back($urandom_range(0, 2047));
      checkpoints.push_back(2048);
      checkpoints.sort();
      foreach (checkpoints[point]) begin
        while (next < total(source) && get(source, next).line == line
               && get(source, next).x <= checkpoints[point]) begin
          // A child proved by its object's pixel often waits for the object's
          // close, and a severe one always, so that both stand at their queue
          // heads together.
          if (source != 2 && object_at.exists(position(line, get(source, next).x))
              && (source == 1 || $urandom_range(0, 1) != 0))
            for (int wait_cycle = 0; wait_cycle < 40; wait_cycle++) begin
              if (object_delivered >= position(line, get(source, next).x))
                break;
              @(posedge clk);
            end
          drive_close(source, get(source, next));
          next++;
        end
        if ($urandom_range(0, 1) != 0)
          repeat ($urandom_range(0, (source == 2) ? 12 : 4)) @(posedge clk);
        drive_progress(source, line, checkpoints[point]);
      end
      repeat ($urandom_range(0, 40)) @(posedge clk);
    end
  endtask

  // ---- Fold channel monitor ------------------------------------------------------------
  typedef struct {
    int op;
    int source;
    int item;
    int line;
    int x;
  } output_t;

  output_t emitted [$];
  int      next_out [3];
  int      next_done = 0;
  int      evals_issued = 0;
  int      children_bypassed = 0;

  always @(posedge clk) begin
    if (rst_n && fold_valid && fold_ready) begin
      output_t entry;
      entry.op = int'(fold_op);
      if (fold_op == TREE_LINE_DONE) begin
        entry.source = -1;
        entry.item   = next_done;
        entry.line   = next_done;
        entry.x      = 2048;
        if (int'(fold_line) != next_done % 256) begin
          $display("FAIL: LINE_DONE %0d, expected tag %0d", fold_line, next_done % 256);
          errors++;
        end
        for (int source = 0; source < 3; source++) begin
          if (progress[source] < position(next_done, 2048)) begin
            $display("FAIL: LINE_DONE(%0d) before progress of source %0d", next_done, source);
            errors++;
          end
        end
        next_done++;
      end else begin
        close_t want;
        entry.source = (fold_op == TREE_EVAL) ? 2 : int'(fold_op);
        entry.item   = next_out[entry.source];
        if (entry.item >= total(entry.source)) begin
          $display("FAIL: extra item of source %0d", entry.source);
          errors++;
        end else begin
          want       = get(entry.source, entry.item);
          entry.line = want.line;
          entry.x    = want.x;
          if (fold_op == TREE_EVAL) begin
            if (int'(fold_index) != want.index || int'(fold_line) != want.line % 256) begin
              $display("FAIL: EVAL %0d line %0d, expected %0d line %0d", fold_index, fold_line,
                       want.index, want.line % 256);
              errors++;
            end
            for (int source = 0; source < 2; source++) begin
              if (progress[source] < position(want.line, want.x)) begin
                $display("FAIL: EVAL at (%0d, %0d) before progress of source %0d", want.line,
                         want.x, source);
                errors++;
              end
            end
          end else if (int'(fold_index) != want.index
                       || int'(fold_line) != (want.line + 255) % 256
                       || int'(fold_area) != want.area || int'(fold_peak) != want.peak) begin
            $display("FAIL: fold %0d of source %0d: index %0d line %0d area %0d peak %0d",
                     entry.item, entry.source, fold_index, fold_line, fold_area, fold_peak);
            errors++;
          end
        end
        next_out[entry.source]++;
      end
      emitted.push_back(entry);
    end

    // A same-pixel severe child leaves with the EVAL loaded at this edge,
    // after any item that the fold register hands over at the same edge.
    if (rst_n && eval_issue) begin
      evals_issued++;
      if (eval_severe && !eval_severe_ready) begin
        $display("FAIL: severe area sent with the EVAL while the rule evaluator is busy");
        errors++;
      end
      if (eval_severe) begin
        output_t entry;
        close_t  want;
        close_t  object;
        entry.op     = int'(TREE_FOLD_SEVERE);
        entry.source = 1;
        entry.item   = next_out[1];
        if (entry.item >= total(1) || next_out[2] >= total(2)) begin
          $display("FAIL: extra same-pixel severe child");
          errors++;
        end else begin
          want       = get(1, entry.item);
          object     = get(2, next_out[2]);
          entry.line = want.line;
          entry.x    = want.x;
          if (want.line != object.line || want.x != object.x) begin
            $display("FAIL: severe child at (%0d, %0d) sent with the EVAL at (%0d, %0d)",
                     want.line, want.x, object.line, object.x);
            errors++;
          end
          if (int'(eval_severe_area) != want.area) begin
            $display("FAIL: same-pixel severe child %0d: area %0d, expected %0d", entry.item,
                     eval_severe_area, want.area);
            errors++;
          end
        end
        next_out[1]++;
        children_bypassed++;
        emitted.push_back(entry);
      end
    end
  end

  // The rule evaluator is busy for a while after each EVAL that took a
  // severe area, and at random.
  int busy = 0;

  always @(negedge clk) begin
    if (busy > 0) begin
      busy--;
      eval_severe_ready = 1'b0;
    end else begin
      eval_severe_ready = 1'b1;
      if ($urandom_range(0, 99) < 3)
        busy = $urandom_range(1, 30);
    end
  end

  always @(posedge clk) begin
    if (rst_n && eval_issue && eval_severe && busy == 0)
      busy = $urandom_range(4, 12);
  end

  // Long stalls let folds, EVALs and line releases queue up together.
  int stall = 0;

  always @(negedge clk) begin
    if (stall > 0) begin
      stall--;
      fold_ready = 1'b0;
    end else begin
      fold_ready = ($urandom_range(0, 9) < 7);
      if ($urandom_range(0, 199) == 0)
        stall = $urandom_range(10, 60);
    end
  end

  // ---- Order check ----------------------------------------------------------------------
  task automatic check_order();
    for (int out = 0; out < emitted.size(); out++) begin
      if (emitted[out].op == int'(TREE_EVAL)) begin
        for (int later = out + 1; later < emitted.size(); later++) begin
          if (emitted[later].source inside {0, 1}
              && position(emitted[later].line, emitted[later].x)
                 <= position(emitted[out].line, emitted[out].x)) begin
            $display("FAIL: fold proved at (%0d, %0d) after the EVAL proved at (%0d, %0d)",
                     emitted[later].line, emitted[later].x, emitted[out].line, emitted[out].x);
            errors++;
          end
        end
      end
      if (emitted[out].op == int'(TREE_LINE_DONE)) begin
        for (int later = out + 1; later < emitted.size(); later++) begin
          if (emitted[later].source >= 0 && emitted[later].line <= emitted[out].line) begin
            $display("FAIL: item of line %0d after LINE_DONE(%0d)", emitted[later].line,
                     emitted[out].line);
            errors++;
          end
        end
      end
    end
  endtask

  // ---- Test sequence -------------------------------------------------------------------------
  int same_pixel = 0;

  initial begin
    generate_closes();
    foreach (object_closes[object])
      foreach (defect_closes[child])
        if (defect_closes[child].line == object_closes[object].line
            && defect_closes[child].x == object_closes[object].x)
          same_pixel++;
    progress = '{position(-1, 2048), position(-1, 2048), position(-1, 2048)};
    repeat (3) @(posedge clk);
    if (defect_close_ready || severe_close_ready || object_close_ready || fold_valid) begin
      $display("FAIL: close port ready or fold valid in reset");
      errors++;
    end
    rst_n = 1'b1;
    fork
      partition(0);
      partition(1);
      partition(2);
    join
    repeat (200) @(posedge clk);

    for (int source = 0; source < 3; source++) begin
      if (next_out[source] != total(source)) begin
        $display("FAIL: source %0d delivered %0d of %0d", source, next_out[source],
                 total(source));
        errors++;
      end
    end
    if (evals_issued != total(2)) begin
      $display("FAIL: %0d EVAL issue pulses for %0d EVALs", evals_issued, total(2));
      errors++;
    end
    if (children_bypassed == 0) begin
      $display("FAIL: no same-pixel severe child went with its EVAL");
      errors++;
    end
    if (next_done != LINES) begin
      $display("FAIL: %0d LINE_DONE, expected %0d", next_done, LINES);
      errors++;
    end
    if (!idle) begin
      $display("FAIL: not idle at the end");
      errors++;
    end
    check_order();
    $display("closes %0d defect, %0d severe, %0d object, %0d same-pixel pairs, %0d sent with the EVAL, %0d outputs",
             total(0), total(1), total(2), same_pixel, children_bypassed, emitted.size());
    if (errors == 0)
      $display("PASS tree_manager_tb");
    else
      $display("FAIL tree_manager_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tree_manager_tb: watchdog");
    $finish;
  end

endmodule

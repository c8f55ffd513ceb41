// ============================================================================
// run_coder_tb.sv : unit testbench of the run coder and run dispatch
// ============================================================================
`timescale 1ns/1ps

module run_coder_tb;
  import labeler_pkg::*;

  localparam int LINES = 120;

  // ---- Ports -----------------------------------------------------------------
  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         pixel_valid = 1'b0;
  logic                         pixel_first = 1'b0;
  logic                         pixel_last = 1'b0;
  logic [X_BITS-1:0]            pixel_x = '0;
  logic [7:0]                   pixel_value = '0;
  logic                         line_cut = 1'b0;
  logic [8:0]                   threshold_object = '0;
  logic [8:0]                   threshold_defect = '0;
  logic [8:0]                   threshold_severe = '0;
  logic [2:0]                   item_valid;
  logic [2:0][1:0]              item_type;
  logic [2:0][X_BITS-1:0]       item_start;
  logic [2:0][X_BITS-1:0]       item_end;
  logic [2:0][RUN_SUM_BITS-1:0] item_sum;
  logic [2:0][PEAK_BITS-1:0]    item_peak;
  logic [2:0][LABEL_BITS:0]     item_parent;
  logic                         coder_idle;

  logic                         object_run_valid;
  logic                         object_run_ready = 1'b1;
  logic [1:0]                   object_run_type;
  logic [X_BITS-1:0]            object_run_start;
  logic [X_BITS-1:0]            object_run_end;
  logic                         defect_run_valid;
  logic                         defect_run_ready = 1'b1;
  logic [1:0]                   defect_run_type;
  logic [X_BITS-1:0]            defect_run_start;
  logic [X_BITS-1:0]            defect_run_end;
  logic [RUN_SUM_BITS-1:0]      defect_run_sum;
  logic [PEAK_BITS-1:0]         defect_run_peak;
  logic [LABEL_BITS-1:0]        defect_run_parent;
  logic                         severe_run_valid;
  logic                         severe_run_ready = 1'b1;
  logic [1:0]                   severe_run_type;
  logic [X_BITS-1:0]            severe_run_start;
  logic [X_BITS-1:0]            severe_run_end;
  logic [RUN_SUM_BITS-1:0]      severe_run_sum;
  logic [PEAK_BITS-1:0]         severe_run_peak;
  logic [LABEL_BITS-1:0]        severe_run_parent;
  logic [2:0]                   cnt_queue_full;
  logic [1:0]                   cnt_children_dropped;
  logic                         dispatch_idle;

  run_coder u_coder (
    .clk, .rst_n, .pixel_valid, .pixel_first, .pixel_last, .pixel_x, .pixel_value, .line_cut,
    .threshold_object, .threshold_defect, .threshold_severe, .item_valid, .item_type,
    .item_start, .item_end, .item_sum, .item_peak, .item_parent, .idle (coder_idle)
  );

  run_dispatch u_dispatch (
    .clk, .rst_n, .test_mode (1'b0), .item_valid, .item_type, .item_start, .item_end, .item_sum, .item_peak,
    .item_parent, .object_run_valid, .object_run_ready, .object_run_type, .object_run_start,
    .object_run_end, .defect_run_valid, .defect_run_ready, .defect_run_type, .defect_run_start,
    .defect_run_end, .defect_run_sum, .defect_run_peak, .defect_run_parent, .severe_run_valid,
    .severe_run_ready, .severe_run_type, .severe_run_start, .severe_run_end, .severe_run_sum,
    .severe_run_peak, .severe_run_parent, .cnt_queue_full, .cnt_children_dropped,
    .idle (dispatch_idle)
  );

  always #4.348 clk = !clk;

  // ---- Expected streams --------------------------------------------------------
  typedef struct {
    int kind;
    int start;
    int stop;
    int sum;
    int peak;
    int parent;
  } item_t;

  // Three queues: Verilator mishandles a push into an array of queues.
  item_t expected_object [$];
  item_t expected_defect [$];
  item_t expected_severe [$];

  int errors = 0;
  int lossy = 0;
  int runs_checked [3];
  int marks_checked [3];
  int last_mark [3];
  int queue_full_seen = 0;
  int children_dropped_seen = 0;
  int children_dropped_expected = 0;
  int lost_runs = 0;

  // Items offered by the coder, to check that only a MARK followed by
  // another MARK is ever coalesced away.
  item_t offered_object [$];
  item_t offered_defect [$];
  item_t offered_severe [$];
  int    coalesced = 0;

  task automatic offer(input int level, input item_t item);
    case (level)
      0:       offered_object.push_back(item);
      1:       offered_defect.push_back(item);
      default: offered_severe.push_back(item);
    endcase
  endtask

  function automatic int offered_size(input int level);
    case (level)
      0:       return offered_object.size();
      1:       return offered_defect.size();
      default: return offered_severe.size();
    endcase
  endfunction

  function automatic item_t offered_at(input int level, input int index);
    case (level)
      0:       return offered_object[index];
      1:       return offered_defect[index];
      default: return offered_severe[index];
    endcase
  endfunction

  task automatic offered_pop(input int level);
    case (level)
      0:       void'(offered_object.pop_front());
      1:       void'(offered_defect.pop_front());
      default: void'(offered_severe.pop_front());
    endcase
  endtask

  task automatic match_offered(input int level, input item_t got);
    while (offered_size(level) != 0 && offered_at(level, 0).kind == int'(ITEM_MARK)
           && offered_at(level, 0) != got) begin
      if (offered_size(level) < 2 || offered_at(level, 1).kind != int'(ITEM_MARK)) begin
        $display("FAIL: level %0d MARK %0d lost before an item of type %0d", level,
                 offered_at(level, 0).stop,
                 (offered_size(level) < 2) ? -1 : offered_at(level, 1).kind);
        errors++;
      end
      coalesced++;
      offered_pop(level);
    end
    if (offered_size(level) == 0 || offered_at(level, 0) != got) begin
      $display("FAIL: level %0d delivered an item that was not offered", level);
      errors++;
    end else begin
      offered_pop(level);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && lossy == 0) begin
      for (int level = 0; level < 3; level++) begin
        if (item_valid[level] && !(level > 0 && item_type[level] == ITEM_RUN
                                   && item_parent[level][LABEL_BITS])) begin
          item_t item;
          item = '{int'(item_type[level]), 0, 0, 0, 0, 0};
          if (item_type[level] == ITEM_MARK)
            item.stop = int'(item_end[level]);
          if (item_type[level] == ITEM_RUN) begin
            item.start = int'(item_start[level]);
            item.stop  = int'(item_end[level]);
            if (level > 0) begin
              item.sum    = int'(item_sum[level]);
              item.peak   = int'(item_peak[level]);
              item.parent = int'(item_parent[level][LABEL_BITS-1:0]);
            end
          end
          offer(level, item);
        end
      end
    end
  end

  task automatic expect_item(input int level, input item_t item);
    case (level)
      0:       expected_object.push_back(item);
      1:       expected_defect.push_back(item);
      default: expected_severe.push_back(item);
    endcase
  endtask

  function automatic int pending(input int level);
    case (level)
      0:       return expected_object.size();
      1:       return expected_defect.size();
      default: return expected_severe.size();
    endcase
  endfunction

  function automatic item_t front(input int level);
    case (level)
      0:       return expected_object[0];
      1:       return expected_defect[0];
      default: return expected_severe[0];
    endcase
  endfunction

  task automatic drop_front(input int level);
    case (level)
      0:       void'(expected_object.pop_front());
      1:       void'(expected_defect.pop_front());
      default: void'(expected_severe.pop_front());
    endcase
  endtask

  // ---- Output monitor -------------------------------------------------------------
  task automatic observe(input int level, input item_t got);
    item_t want;
    if (lossy == 0)
      match_offered(level, got);
    if (got.kind == int'(ITEM_MARK)) begin
      if (got.stop < last_mark[level]) begin
        $display("FAIL: level %0d MARK %0d after MARK %0d", level, got.stop, last_mark[level]);
        errors++;
      end
      last_mark[level] = got.stop;
      if (pending(level) != 0 && front(level).kind == int'(ITEM_RUN)
          && front(level).start <= got.stop && lossy == 0) begin
        $display("FAIL: level %0d MARK %0d before RUN %0d..%0d", level, got.stop,
                 front(level).start, front(level).stop);
        errors++;
      end
      marks_checked[level]++;
      return;
    end
    // After an overflow the runs seen must still be a subsequence of those
    // expected, and no line item may be missing.
    if (lossy != 0) begin
      while (pending(level) != 0 && front(level).kind == int'(ITEM_RUN)
             && (got.kind != int'(ITEM_RUN) || front(level) != got)) begin
        drop_front(level);
        lost_runs++;
      end
    end
    if (pending(level) == 0) begin
      $display("FAIL: level %0d unexpected item type %0d", level, got.kind);
      errors++;
      return;
    end
    want = front(level);
    drop_front(level);
    if (got != want) begin
      $display("FAIL: level %0d got type %0d %0d..%0d sum %0d peak %0d parent %0d, expected type %0d %0d..%0d sum %0d peak %0d parent %0d",
               level, got.kind, got.start, got.stop, got.sum, got.peak, got.parent,
               want.kind, want.start, want.stop, want.sum, want.peak, want.parent);
      errors++;
    end
    if (got.kind == int'(ITEM_RUN))
      runs_checked[level]++;
    if (got.kind == int'(ITEM_LINE_START))
      last_mark[level] = -1;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      item_t got;
      if (object_run_valid && object_run_ready) begin
        got = '{int'(object_run_type), int'(object_run_start), int'(object_run_end), 0, 0, 0};
        if (object_run_type != ITEM_RUN)
          got.start = 0;
        if (object_run_type != ITEM_RUN && object_run_type != ITEM_MARK)
          got.stop = 0;
        observe(0, got);
      end
      if (defect_run_valid && defect_run_ready) begin
        got = '{int'(defect_run_type), int'(defect_run_start), int'(defect_run_end),
                int'(defect_run_sum), int'(defect_run_peak), int'(defect_run_parent)};
        if (defect_run_type != ITEM_RUN)
          got = '{got.kind, 0, got.stop, 0, 0, 0};
        if (defect_run_type != ITEM_RUN && defect_run_type != ITEM_MARK)
          got.stop = 0;
        observe(1, got);
      end
      if (severe_run_valid && severe_run_ready) begin
        got = '{int'(severe_run_type), int'(severe_run_start), int'(severe_run_end),
                int'(severe_run_sum), int'(severe_run_peak), int'(severe_run_parent)};
        if (severe_run_type != ITEM_RUN)
          got = '{got.kind, 0, got.stop, 0, 0, 0};
        if (severe_run_type != ITEM_RUN && severe_run_type != ITEM_MARK)
          got.stop = 0;
        observe(2, got);
      end
      queue_full_seen       += int'(cnt_queue_full[0]) + int'(cnt_queue_full[1])
                               + int'(cnt_queue_full[2]);
      children_dropped_seen += int'(cnt_children_dropped[0]) + int'(cnt_children_dropped[1]);
    end
  end

  // ---- Reference runs of one line ----------------------------------------------------
  int values [2048];

  task automatic reference(input int length, input logic [2:0][8:0] thresholds);
    int open [3];
    int start [3];
    int sum [3];
    int peak [3];
    int parent [3];
    int object_runs;
    int object_index;

    for (int level = 0; level < 3; level++) begin
      expect_item(level, '{int'(ITEM_LINE_START), 0, 0, 0, 0, 0});
      open[level] = 0;
    end
    object_runs  = 0;
    object_index = 0;

    for (int x = 0; x <= length; x++) begin
      int in_class [3];
      int contrast [3];
      for (int level = 0; level < 3; level++) begin
        int threshold;
        threshold = int'(thresholds[level][7:0]);
        contrast[level] = thresholds[level][8] ? threshold - values[x] : values[x] - threshold;
        in_class[level] = (x < length && contrast[level] > 0) ? 1 : 0;
        if (level > 0 && in_class[level - 1] == 0)
          in_class[level] = 0;
      end
      if (in_class[0] != 0 && open[0] == 0) begin
        object_index = (object_runs < 256) ? object_runs : 256;
        object_runs++;
      end
      for (int level = 0; level < 3; level++) begin
        if (in_class[level] != 0) begin
          if (open[level] == 0) begin
            open[level]   = 1;
            start[level]  = x;
            sum[level]    = 0;
            peak[level]   = 0;
            parent[level] = object_index;
          end
          sum[level] += contrast[level];
          if (contrast[level] > peak[level])
            peak[level] = contrast[level];
        end else if (open[level] != 0) begin
          open[level] = 0;
          if (level == 0)
            expect_item(0, '{int'(ITEM_RUN), start[0], x - 1, 0, 0, 0});
          else if (parent[level] >= 256)
            children_dropped_expected++;
          else
            expect_item(level, '{int'(ITEM_RUN), start[level], x - 1, sum[level], peak[level],
                                 parent[level]});
        end
      end
    end

    for (int level = 0; level < 3; level++)
      expect_item(level, '{int'(ITEM_LINE_END), 0, 0, 0, 0, 0});
  endtask

  // ---- Line driver ---------------------------------------------------------------------
  logic [2:0][8:0] registers;

  task automatic random_thresholds();
    logic polarity;
    polarity = 1'($urandom_range(0, 1));
    if (polarity) begin
      registers[0] = {1'b1, 8'($urandom_range(120, 250))};
      registers[1] = {1'b1, 8'($urandom_range(60, 160))};
      registers[2] = {1'b1, 8'($urandom_range(0, 90))};
    end else begin
      registers[0] = {1'b0, 8'($urandom_range(5, 120))};
      registers[1] = {1'b0, 8'($urandom_range(90, 180))};
      registers[2] = {1'b0, 8'($urandom_range(160, 255))};
    end
    if ($urandom_range(0, 5) == 0)
      registers[$urandom_range(0, 2)][8] = 1'($urandom_range(0, 1));
  endtask

  task automatic fill_line(input int mode, input logic polarity);
    int level_value;
    case (mode)
      0: begin
        // Blobs with nested cores
        int x;
        x = 0;
        while (x < 2048) begin
          int width;
          width = $urandom_range(1, 120);
          level_value = $urandom_range(0, 255);
          for (int step = 0; step < width && x < 2048; step++) begin
            values[x] = level_value + $urandom_range(0, 20) - 10;
            values[x] = (values[x] < 0) ? 0 : (values[x] > 255) ? 255 : values[x];
            x++;
          end
        end
      end
      1: begin
        // Alternating single pixels at every level
        for (int x = 0; x < 2048; x++)
          values[x] = ((x % 2) == 0) ? (polarity ? 0 : 255) : (polarity ? 255 : 0);
      end
      2: begin
        for (int x = 0; x < 2048; x++)
          values[x] = $urandom_range(0, 255);
      end
      default: begin
        // One run over the whole line
        for (int x = 0; x < 2048; x++)
          values[x] = polarity ? $urandom_range(0, 3) : $urandom_range(252, 255);
      end
    endcase
  endtask

  task automatic drive_line(input int length, input int bubbles, input int blanking);
    for (int x = 0; x < length; x++) begin
      @(negedge clk);
      while ($urandom_range(0, 99) < bubbles) begin
        pixel_valid = 1'b0;
        @(negedge clk);
      end
      // The line takes the thresholds held in the cycle before its first
      // pixel, and a write in the first pixel's cycle counts for the next.
      if (x == 0) begin
        reference(length, {threshold_severe, threshold_defect, threshold_object});
        if ($urandom_range(0, 3) == 0)
          random_thresholds();
      end else if ($urandom_range(0, 200) == 0) begin
        random_thresholds();
      end
      threshold_object = registers[0];
      threshold_defect = registers[1];
      threshold_severe = registers[2];
      pixel_valid = 1'b1;
      pixel_first = (x == 0);
      pixel_last  = (x == 2047);
      pixel_x     = X_BITS'(x);
      pixel_value = 8'(values[x]);
    end
    @(negedge clk);
    pixel_valid = 1'b0;
    pixel_first = 1'b0;
    pixel_last  = 1'b0;
    if (length < 2048) begin
      line_cut = 1'b1;
      @(negedge clk);
      line_cut = 1'b0;
    end
    repeat (blanking) begin
      @(negedge clk);
      if ($urandom_range(0, 20) == 0) begin
        random_thresholds();
        threshold_object = registers[0];
        threshold_defect = registers[1];
        threshold_severe = registers[2];
      end
    end
  endtask

  // ---- Ready patterns ------------------------------------------------------------------
  int ready_mode = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: begin
        object_run_ready = 1'b1;
        defect_run_ready = 1'b1;
        severe_run_ready = 1'b1;
      end
      1: begin
        object_run_ready = ($urandom_range(0, 9) != 0);
        defect_run_ready = ($urandom_range(0, 9) != 0);
        severe_run_ready = ($urandom_range(0, 9) != 0);
      end
      default: begin
        object_run_ready = 1'b0;
        defect_run_ready = 1'b0;
        severe_run_ready = 1'b0;
      end
    endcase
  end

  // ---- Test sequence -------------------------------------------------------------------
  initial begin
    registers = '0;
    last_mark = '{-1, -1, -1};
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int line = 0; line < LINES; line++) begin
      int mode;
      int length;
      mode = line % 4;
      if (line % 7 == 3)
        random_thresholds();
      fill_line(mode, registers[0][8]);
      length = (line % 9 == 4) ? $urandom_range(1, 2047) : 2048;
      ready_mode = (mode == 0 || mode == 3) ? 1 : 0;
      drive_line(length, (line % 5 == 1) ? 30 : 0, $urandom_range(52, 60));
    end

    // A stall long enough to overflow the queues
    repeat (40) @(posedge clk);
    lossy = 1;
    offered_object.delete();
    offered_defect.delete();
    offered_severe.delete();
    fill_line(2, 1'b0);
    registers = {9'd170, 9'd110, 9'd60};
    fork
      drive_line(2048, 0, 60);
      begin
        repeat (200) @(posedge clk);
        ready_mode = 2;
        repeat (1200) @(posedge clk);
        ready_mode = 0;
      end
    join
    repeat (100) @(posedge clk);
    if (queue_full_seen == 0) begin
      $display("FAIL: the stall did not overflow a queue");
      errors++;
    end
    lossy = 0;
    fill_line(0, 1'b0);
    drive_line(2048, 0, 60);

    repeat (100) @(posedge clk);
    for (int level = 0; level < 3; level++) begin
      if (pending(level) != 0) begin
        $display("FAIL: level %0d has %0d items outstanding", level, pending(level));
        errors++;
      end
    end
    if (children_dropped_seen != children_dropped_expected) begin
      $display("FAIL: %0d children dropped, expected %0d", children_dropped_seen,
               children_dropped_expected);
      errors++;
    end
    if (!coder_idle || !dispatch_idle) begin
      $display("FAIL: not idle at the end");
      errors++;
    end
    $display("runs %0d %0d %0d, marks %0d %0d %0d, coalesced %0d, children dropped %0d, queue full %0d, runs lost %0d",
             runs_checked[0], runs_checked[1], runs_checked[2], marks_checked[0],
             marks_checked[1], marks_checked[2], coalesced, children_dropped_seen,
             queue_full_seen, lost_runs);
    if (errors == 0)
      $display("PASS run_coder_tb");
    else
      $display("FAIL run_coder_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL run_coder_tb: watchdog");
    $finish;
  end

endmodule

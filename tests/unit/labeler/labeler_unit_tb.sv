// ============================================================================
// labeler_unit_tb.sv : unit testbench of one labeler partition
// ============================================================================
`timescale 1ns/1ps
module labeler_unit_tb;
  import labeler_pkg::*;

  parameter bit OBJECT = 1'b1;

  localparam int MAX_ITEMS  = 40000;
  localparam int MAX_EVENTS = 4000;
  localparam int MAX_FOLDS  = 4000;

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [31:0]  header [10];
  logic [95:0]  items [MAX_ITEMS];
  logic [159:0] events [MAX_EVENTS];
  logic [71:0]  folds [MAX_FOLDS];
  string        name;
  string        folder;
  int           item_count;
  int           event_count;
  int           fold_count;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       run_valid = 1'b0;
  logic                       run_ready;
  logic [1:0]                 run_type = '0;
  logic [X_BITS-1:0]          run_start = '0;
  logic [X_BITS-1:0]          run_end = '0;
  logic [RUN_SUM_BITS-1:0]    run_sum = '0;
  logic [PEAK_BITS-1:0]       run_peak = '0;
  logic [LABEL_BITS-1:0]      run_parent = '0;
  logic                       close_valid;
  logic                       close_ready = 1'b1;
  logic [LABEL_BITS-1:0]      close_label;
  logic [LINE_BITS-1:0]       close_line;
  logic [X_BITS-1:0]          close_x;
  logic [LABEL_BITS-1:0]      close_parent;
  logic [AREA_BITS-1:0]       close_area;
  logic [SUM_BITS-1:0]        close_sum;
  logic [PEAK_BITS-1:0]       close_peak;
  logic [LINE_BITS-1:0]       prog_line;
  logic [PROG_X_BITS-1:0]     prog_x;
  logic                       fold_valid = 1'b0;
  logic                       fold_ready;
  logic [1:0]                 fold_op = '0;
  logic [LABEL_BITS-1:0]      fold_index = '0;
  logic [LINE_BITS-1:0]       fold_line = '0;
  logic [AREA_BITS-1:0]       fold_area = '0;
  logic [PEAK_BITS-1:0]       fold_peak = '0;
  logic                       rec_valid;
  logic                       rec_ready = 1'b1;
  logic [LINE_BITS-1:0]       rec_line;
  logic [X_BITS-1:0]          rec_x;
  logic [AREA_BITS-1:0]       rec_area;
  logic [X_BITS-1:0]          rec_xmin;
  logic [X_BITS-1:0]          rec_xmax;
  logic [CHILD_AREA_BITS-1:0] rec_defect_area;
  logic [CHILD_AREA_BITS-1:0] rec_severe_area;
  logic [COUNT_BITS-1:0]      rec_count;
  logic [PEAK_BITS-1:0]       rec_peak;
  logic                       stat_run_dropped;
  logic                       stat_label_exhausted;
  logic                       stat_saturated;
  logic                       stat_child_dropped;
  logic                       stat_idle;
  logic [LABEL_BITS:0]        stat_open_objects;
  logic [3:0]                 scan_out;
  logic                       bist_en = 1'b0;
  logic [1:0]                 bist_op = BIST_IDLE;
  logic                       bist_port = 1'b0;
  logic [8:0]                 bist_addr = '0;
  logic                       bist_data = 1'b0;
  logic                       bist_clear = 1'b0;
  logic [3:0]                 bist_inject = '0;
  logic [3:0]                 bist_fail;

  always #5 clk = !clk;

  if (OBJECT) begin : g_object
    object_labeler dut (
      .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'b0), .scan_out (scan_out),
      .run_valid (run_valid), .run_ready (run_ready), .run_type (run_type), .run_start (run_start), .run_end (run_end),
      .close_valid (close_valid), .close_ready (close_ready), .close_label (close_label), .close_line (close_line),
      .close_x (close_x), .prog_line (prog_line), .prog_x (prog_x),
      .fold_valid (fold_valid), .fold_ready (fold_ready), .fold_op (fold_op), .fold_index (fold_index),
      .fold_line (fold_line), .fold_area (fold_area), .fold_peak (fold_peak),
      .rec_valid (rec_valid), .rec_ready (rec_ready), .rec_line (rec_line), .rec_x (rec_x), .rec_area (rec_area),
      .rec_xmin (rec_xmin), .rec_xmax (rec_xmax), .rec_defect_area (rec_defect_area),
      .rec_severe_area (rec_severe_area), .rec_count (rec_count), .rec_peak (rec_peak),
      .stat_run_dropped (stat_run_dropped), .stat_label_exhausted (stat_label_exhausted),
      .stat_saturated (stat_saturated), .stat_child_dropped (stat_child_dropped), .stat_idle (stat_idle),
      .stat_open_objects (stat_open_objects),
      .bist_en (bist_en), .bist_op (bist_op), .bist_port (bist_port), .bist_addr (bist_addr), .bist_data (bist_data),
      .bist_clear (bist_clear), .bist_inject (bist_inject), .bist_fail (bist_fail)
    );
    assign close_parent = '0;
    assign close_area   = '0;
    assign close_sum    = '0;
    assign close_peak   = '0;
  end else begin : g_defect
    defect_labeler dut (
      .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'b0), .scan_out (scan_out),
      .run_valid (run_valid), .run_ready (run_ready), .run_type (run_type), .run_start (run_start), .run_end (run_end),
      .run_sum (run_sum), .run_peak (run_peak), .run_parent (run_parent),
      .close_valid (close_valid), .close_ready (close_ready), .close_line (close_line), .close_x (close_x),
      .close_parent (close_parent), .close_area (close_area), .close_sum (close_sum), .close_peak (close_peak),
      .prog_line (prog_line), .prog_x (prog_x),
      .stat_run_dropped (stat_run_dropped), .stat_label_exhausted (stat_label_exhausted),
      .stat_saturated (stat_saturated), .stat_idle (stat_idle),
      .bist_en (bist_en), .bist_op (bist_op), .bist_port (bist_port), .bist_addr (bist_addr), .bist_data (bist_data),
      .bist_clear (bist_clear), .bist_inject (bist_inject), .bist_fail (bist_fail)
    );
    assign close_label        = '0;
    assign fold_ready         = 1'b1;
    assign rec_valid          = 1'b0;
    assign rec_line           = '0;
    assign rec_x              = '0;
    assign rec_area           = '0;
    assign rec_xmin           = '0;
    assign rec_xmax           = '0;
    assign rec_defect_area    = '0;
    assign rec_severe_area    = '0;
    assign rec_count          = '0;
    assign rec_peak           = '0;
    assign stat_child_dropped = 1'b0;
    assign stat_open_objects  = '0;
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int  cycle = 0;
  int  errors = 0;
  int  closes_seen = 0;
  int  records_seen = 0;
  int  dropped_seen = 0;
  int  exhausted_seen = 0;
  int  saturated_seen = 0;
  int  child_seen = 0;
  int  late_max = 0;
  int  stall_cycles = 0;
  bit  random_ready;
  bit  burst;
  bit  coupled;

  typedef struct {
    logic [1:0] op;
    logic [7:0] index;
    logic [7:0] line;
    logic [15:0] area;
    logic [7:0] peak;
  } tree_t;
  tree_t tree_queue[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stat_run_dropped) dropped_seen <= dropped_seen + 1;
    if (stat_label_exhausted) exhausted_seen <= exhausted_seen + 1;
    if (stat_saturated) saturated_seen <= saturated_seen + 1;
    if (stat_child_dropped) child_seen <= child_seen + 1;
  end

  // ---- Close and record checks ----
  logic [159:0] expect_close;
  logic [159:0] expect_record;

  always @(posedge clk) begin
    if (rst_n && close_valid && $test$plusargs("trace")) begin
      $display("%0d CLOSE_AT line %0d x %0d", cycle, close_line, close_x);
    end
    if (rst_n && close_valid && close_ready) begin
      expect_close = events[closes_seen];
      if (closes_seen >= event_count) begin
        $display("ERROR extra close line %0d x %0d", close_line, close_x);
        errors++;
      end else if (close_line != expect_close[159:152] || close_x != expect_close[151:141]
                   || (!OBJECT && (close_area != expect_close[140:125] || close_parent != expect_close[58:51]
                                   || close_sum != expect_close[50:29] || close_peak != expect_close[28:21]))) begin
        $display("ERROR close %0d: got line %0d x %0d area %0d parent %0d sum %0d peak %0d, expected line %0d x %0d area %0d parent %0d sum %0d peak %0d",
                 closes_seen, close_line, close_x, close_area, close_parent, close_sum, close_peak,
                 expect_close[159:152], expect_close[151:141], expect_close[140:125], expect_close[58:51],
                 expect_close[50:29], expect_close[28:21]);
        errors++;
      end
      closes_seen++;
    end
    if (rst_n && rec_valid && rec_ready) begin
      expect_record = events[records_seen];
      if (rec_line != expect_record[159:152] || rec_x != expect_record[151:141] || rec_area != expect_record[140:125]
          || rec_xmin != expect_record[124:114] || rec_xmax != expect_record[113:103]
          || rec_defect_area != expect_record[102:87] || rec_severe_area != expect_record[86:71]
          || rec_count != expect_record[70:67] || rec_peak != expect_record[66:59]) begin
        $display("ERROR record %0d: got line %0d x %0d area %0d x %0d..%0d children %0d %0d %0d %0d, expected line %0d x %0d area %0d x %0d..%0d children %0d %0d %0d %0d",
                 records_seen, rec_line, rec_x, rec_area, rec_xmin, rec_xmax, rec_defect_area, rec_severe_area,
                 rec_count, rec_peak, expect_record[159:152], expect_record[151:141], expect_record[140:125],
                 expect_record[124:114], expect_record[113:103], expect_record[102:87], expect_record[86:71],
                 expect_record[70:67], expect_record[66:59]);
        errors++;
      end
      records_seen++;
    end
    if (random_ready) begin
      close_ready <= ($urandom % 4) != 0;
      rec_ready   <= ($urandom % 3) != 0;
    end
    // Closes wait while the tree channel is backed up, as in the chip, where
    // an EVAL waits for the folds ahead of it.
    if (coupled && OBJECT) begin
      close_ready <= tree_queue.size() < 3 && (!random_ready || ($urandom % 4) != 0);
    end
  end

  // ---- Progress is monotonic and never passes an unaccepted close ----
  logic [LINE_BITS-1:0]   last_prog_line = '1;
  logic [PROG_X_BITS-1:0] last_prog_x = 12'd2048;
  always @(posedge clk) begin
    if (rst_n && (prog_line != last_prog_line || prog_x != last_prog_x)) begin
      if (prog_line == last_prog_line && prog_x < last_prog_x) begin
        $display("ERROR progress went back from %0d,%0d to %0d,%0d", last_prog_line, last_prog_x, prog_line, prog_x);
        errors++;
      end
      if (closes_seen < event_count) begin
        expect_close = events[closes_seen];
        if (expect_close[159:152] == prog_line && {1'b0, expect_close[151:141]} <= prog_x) begin
          $display("ERROR progress %0d,%0d passes close %0d at %0d,%0d", prog_line, prog_x, closes_seen,
                   expect_close[159:152], expect_close[151:141]);
          errors++;
        end
      end
      last_prog_line <= prog_line;
      last_prog_x    <= prog_x;
    end
  end

  // ==========================================================================
  // Tree operations (object level): folds in proving order, EVAL per close
  // ==========================================================================
  int    fold_sent = 0;
  int    done_line = -1;
  int    line_count;

  task automatic send_folds_upto(int line, int x);
    tree_t entry;
    while (fold_sent < fold_count && (int'(folds[fold_sent][71:56]) < line
           || (int'(folds[fold_sent][71:56]) == line && int'(folds[fold_sent][55:44]) <= x))) begin
      entry.op    = folds[fold_sent][43:42];
      entry.line  = folds[fold_sent][41:34];
      entry.index = folds[fold_sent][33:26];
      entry.area  = folds[fold_sent][25:10];
      entry.peak  = folds[fold_sent][9:2];
      tree_queue.push_back(entry);
      fold_sent++;
    end
  endtask

  // Closes and line completion turn into tree operations in the order that
  // the tree manager keeps: folds up to the proving pixel, then the EVAL.
  always @(posedge clk) begin
    tree_t entry;
    int    close_abs;
    if (OBJECT && rst_n) begin
      if (fold_valid && fold_ready) begin
        void'(tree_queue.pop_front());
      end
      if (close_valid && close_ready) begin
        close_abs = done_line + 1 + int'(8'(close_line - 8'(done_line + 1)));
        send_folds_upto(close_abs, int'(close_x));
        entry.op    = TREE_EVAL;
        entry.index = close_label;
        entry.line  = close_line;
        entry.area  = '0;
        entry.peak  = '0;
        tree_queue.push_back(entry);
      end else if (prog_x == 12'd2048 && prog_line == 8'(done_line + 1) && done_line < line_count - 1) begin
        done_line = done_line + 1;
        send_folds_upto(done_line, 4095);
        entry.op    = TREE_LINE_DONE;
        entry.line  = 8'(done_line);
        entry.index = '0;
        entry.area  = '0;
        entry.peak  = '0;
        tree_queue.push_back(entry);
      end
    end
  end

  always @(negedge clk) begin
    if (OBJECT && tree_queue.size() != 0) begin
      fold_valid <= 1'b1;
      fold_op    <= tree_queue[0].op;
      fold_index <= tree_queue[0].index;
      fold_line  <= tree_queue[0].line;
      fold_area  <= tree_queue[0].area;
      fold_peak  <= tree_queue[0].peak;
    end else begin
      fold_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Run stream
  // ==========================================================================
  initial begin
    int next;
    int hold;
    if (!$value$plusargs("case=%s", name)) name = "object_shapes";
    if (!$value$plusargs("cases=%s", folder)) folder = "build/rtl_a/cases";
    random_ready = $test$plusargs("random_ready");
    burst        = $test$plusargs("burst");
    coupled      = $test$plusargs("coupled");
    $readmemh({folder, "/", name, ".hdr.hex"}, header);
    $readmemh({folder, "/", name, ".items.hex"}, items);
    $readmemh({folder, "/", name, ".events.hex"}, events);
    $readmemh({folder, "/", name, ".folds.hex"}, folds);
    line_count  = int'(header[0]);
    item_count  = int'(header[1]);
    event_count = int'(header[2]);
    fold_count  = int'(header[3]);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    next = 0;
    while (next < item_count) begin
      @(negedge clk);
      if (burst || cycle - 8 >= int'(items[next][95:64])) begin
        run_valid  <= 1'b1;
        run_type   <= items[next][63:62];
        run_start  <= items[next][61:51];
        run_end    <= items[next][50:40];
        run_sum    <= items[next][39:21];
        run_peak   <= items[next][20:13];
        run_parent <= items[next][12:5];
      end else begin
        run_valid <= 1'b0;
      end
      @(posedge clk);
      if (run_valid && run_ready) begin
        if (cycle - 9 - int'(items[next][95:64]) > late_max) begin
          late_max = cycle - 9 - int'(items[next][95:64]);
        end
        next++;
      end
    end
    @(negedge clk);
    run_valid <= 1'b0;
    hold = 0;
    while (hold < 200) begin
      @(posedge clk);
      hold = (stat_idle && tree_queue.size() == 0 && !fold_valid) ? hold + 1 : 0;
    end
    if (OBJECT && stat_open_objects != (LABEL_BITS+1)'(header[8])) begin
      $display("ERROR open objects %0d, expected %0d", stat_open_objects, header[8]);
      errors++;
    end
    if (!burst && header[9] != 0 && late_max > int'(header[9])) begin
      $display("ERROR items accepted up to %0d cycles late, bound %0d", late_max, header[9]);
      errors++;
    end
    if (closes_seen != event_count) begin
      $display("ERROR closes %0d of %0d", closes_seen, event_count);
      errors++;
    end
    if (OBJECT && records_seen != event_count) begin
      $display("ERROR records %0d of %0d", records_seen, event_count);
      errors++;
    end
    if (dropped_seen != int'(header[4]) || exhausted_seen != int'(header[5]) || saturated_seen != int'(header[6])
        || child_seen != int'(header[7])) begin
      $display("ERROR counts dropped %0d/%0d exhausted %0d/%0d saturated %0d/%0d child %0d/%0d",
               dropped_seen, header[4], exhausted_seen, header[5], saturated_seen, header[6], child_seen, header[7]);
      errors++;
    end
    $display("CASE %s closes %0d records %0d late_max %0d cycles %0d forward w/l/held %0d %0d %0d replays %0d two-hop %0d compress %0d reads held %0d link reads %0d",
             name, closes_seen, records_seen, late_max, cycle, forward_write_hits, forward_last_hits,
             forward_held_hits, replays, deep_hits, compress_writes, held_reads, link_reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d", errors);
    $finish;
  end


  // ---- Internal counters for the debug report ----
  int forward_write_hits = 0;
  int forward_last_hits = 0;
  int forward_held_hits = 0;
  int replays = 0;
  int deep_hits = 0;
  int compress_writes = 0;
  int held_reads = 0;
  int link_reads = 0;

  if (OBJECT) begin : g_object_count
    always @(posedge clk) begin
      if (g_object.dut.u_core.modify_valid && g_object.dut.u_core.forward_write) forward_write_hits++;
      if (g_object.dut.u_core.modify_valid && g_object.dut.u_core.forward_last) forward_last_hits++;
      if (g_object.dut.u_core.modify_valid && g_object.dut.u_core.forward_held) forward_held_hits++;
      if (g_object.dut.u_core.replay) replays++;
      if (g_object.dut.u_core.commit && g_object.dut.u_core.op.hops >= 2) deep_hits++;
      if (g_object.dut.u_core.compress_go) compress_writes++;
      if (g_object.dut.u_core.read_hold) held_reads++;
      if (g_object.dut.u_core.fetch_go) link_reads++;
    end
  end else begin : g_defect_count
    always @(posedge clk) begin
      if (g_defect.dut.u_core.modify_valid && g_defect.dut.u_core.forward_write) forward_write_hits++;
      if (g_defect.dut.u_core.modify_valid && g_defect.dut.u_core.forward_last) forward_last_hits++;
      if (g_defect.dut.u_core.modify_valid && g_defect.dut.u_core.forward_held) forward_held_hits++;
      if (g_defect.dut.u_core.replay) replays++;
      if (g_defect.dut.u_core.commit && g_defect.dut.u_core.op.hops >= 2) deep_hits++;
      if (g_defect.dut.u_core.compress_go) compress_writes++;
      if (g_defect.dut.u_core.read_hold) held_reads++;
      if (g_defect.dut.u_core.fetch_go) link_reads++;
    end
  end

  if (OBJECT) begin : g_trace
    always @(posedge clk) if ($test$plusargs("trace") && g_object.dut.u_core.modify_valid)
      $display("%0d CM slot %0d label %0d kind %0d stale %0d prog %0d line %0d", cycle, g_object.dut.u_core.modify_slot,
               g_object.dut.u_core.modify_label, g_object.dut.u_core.op.kind, g_object.dut.u_core.stale,
               g_object.dut.u_core.op.progress, g_object.dut.u_core.line_tag);
  end else begin : g_trace_defect
    always @(posedge clk) if ($test$plusargs("trace") && g_defect.dut.u_core.modify_valid)
      $display("%0d CM slot %0d label %0d kind %0d stale %0d prog %0d/%0d line %0d", cycle, g_defect.dut.u_core.modify_slot,
               g_defect.dut.u_core.modify_label, g_defect.dut.u_core.op.kind, g_defect.dut.u_core.stale,
               g_defect.dut.u_core.op.progress, g_defect.dut.u_core.op.progress_x, g_defect.dut.u_core.line_tag);
    always @(posedge clk) if ($test$plusargs("trace2") && cycle < 40)
      $display("%0d head %0d/%0d drain %0d now %0d ops %0d iv %0d rv %0d mv %0d wv %0d cv %0d pp %0d pl %0d pf %0d", cycle,
        g_defect.dut.u_core.item_valid, g_defect.dut.u_core.item_type, g_defect.dut.u_core.drain_wait,
        g_defect.dut.u_core.line_start_now, g_defect.dut.u_core.op_count, g_defect.dut.u_core.issue_valid,
        g_defect.dut.u_core.read_valid, g_defect.dut.u_core.modify_valid, g_defect.dut.u_core.write_valid,
        g_defect.dut.u_core.compress_valid, g_defect.dut.u_core.pending_progress, g_defect.dut.u_core.pending_line_end,
        g_defect.dut.u_core.prefetch_idle);
    always @(posedge clk) if ($test$plusargs("trace") && run_valid && run_ready)
      $display("%0d ITEM type %0d start %0d end %0d", cycle, run_type, run_start, run_end);
  end

  always @(posedge clk) begin
    if (rst_n && cycle > (line_count + 6) * 2100 * 2) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule

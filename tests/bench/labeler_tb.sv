// ============================================================================
// labeler_tb.sv : self-checking testbench of one labeler partition
// ============================================================================
`timescale 1ns / 1ps

module labeler_tb;

  import labeler_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  // case sizes
  localparam int MAX_ITEMS   = 16384;
  localparam int MAX_CLOSES  = 4096;
  localparam int MAX_TREE    = 8192;
  localparam int MAX_RECORDS = 4096;
  localparam int HEADER_SIZE = 17;

  // stream item types of the case beyond the partition's four
  localparam logic [3:0] CASE_RESET = 4'hE;
  localparam logic [3:0] CASE_PAUSE = 4'hF;

  // Uncontended latencies in CLK cycles, counted as in the close latency
  // table of the plan: the stream input queue head, issue, read, DOUT
  // capture and the close_ register after the cycle that takes the proving
  // item, the progress step two cycles behind the close, and the fold
  // channel entry, issue, read, capture and record queue head after the
  // cycle that takes an EVAL.
  localparam int CLOSE_CYCLES    = 5;
  localparam int PROGRESS_CYCLES = 2;
  localparam int RECORD_CYCLES   = 5;
  localparam int QUIET_CYCLES    = 8;

  // waits, CLK cycles
  localparam int RESET_CYCLES    = 8;
  localparam int IDLE_CYCLES     = 16;
  localparam int STUCK_CYCLES    = 20000;
  localparam int MARCH_ADDRESSES = 512;

  // A TEST_MODE window covers the middle 80% of one port's ten March C-
  // operations per address.
  localparam int PORT_OPERATIONS = 10 * MARCH_ADDRESSES;
  localparam int WINDOW_LEAD     = PORT_OPERATIONS / 10;
  localparam int WINDOW_LENGTH   = PORT_OPERATIONS * 8 / 10;

  // ==========================================================================
  // Partition
  // ==========================================================================
  logic                       clk        = 1'b0;
  logic                       rst_n      = 1'b1;
  logic                       test_mode  = 1'b0;
  logic [3:0]                 scan_out;

  logic                       run_valid  = 1'b0;
  logic                       run_ready;
  logic [1:0]                 run_type   = '0;
  logic [X_BITS-1:0]          run_start  = '0;
  logic [X_BITS-1:0]          run_end    = '0;
  logic [RUN_SUM_BITS-1:0]    run_sum    = '0;
  logic [PEAK_BITS-1:0]       run_peak   = '0;
  logic [LABEL_BITS-1:0]      run_parent = '0;

  logic                       close_valid;
  logic                       close_ready = 1'b0;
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
  logic [1:0]                 fold_op    = '0;
  logic [LABEL_BITS-1:0]      fold_index = '0;
  logic [LINE_BITS-1:0]       fold_line  = '0;
  logic [AREA_BITS-1:0]       fold_area  = '0;
  logic [PEAK_BITS-1:0]       fold_peak  = '0;

  logic                       rec_valid;
  logic                       rec_ready  = 1'b0;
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

  logic                       bist_en     = 1'b0;
  logic [1:0]                 bist_op     = BIST_IDLE;
  logic                       bist_port   = 1'b0;
  logic [8:0]                 bist_addr   = '0;
  logic                       bist_data   = 1'b0;
  logic                       bist_clear  = 1'b0;
  logic [3:0]                 bist_inject = 4'h0;
  logic [3:0]                 bist_fail;

`ifdef OBJECT_LEVEL
  localparam bit OBJECT = 1'b1;

  object_labeler dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .scan_en              (1'b0),
    .scan_in              (4'h0),
    .scan_out             (scan_out),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_type             (run_type),
    .run_start            (run_start),
    .run_end              (run_end),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_label          (close_label),
    .close_line           (close_line),
    .close_x              (close_x),
    .prog_line            (prog_line),
    .prog_x               (prog_x),
    .fold_valid           (fold_valid),
    .fold_ready           (fold_ready),
    .fold_op              (fold_op),
    .fold_index           (fold_index),
    .fold_line            (fold_line),
    .fold_area            (fold_area),
    .fold_peak            (fold_peak),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_line             (rec_line),
    .rec_x                (rec_x),
    .rec_area             (rec_area),
    .rec_xmin             (rec_xmin),
    .rec_xmax             (rec_xmax),
    .rec_defect_area      (rec_defect_area),
    .rec_severe_area      (rec_severe_area),
    .rec_count            (rec_count),
    .rec_peak             (rec_peak),
    .stat_run_dropped     (stat_run_dropped),
    .stat_label_exhausted (stat_label_exhausted),
    .stat_saturated       (stat_saturated),
    .stat_child_dropped   (stat_child_dropped),
    .stat_idle            (stat_idle),
    .stat_open_objects    (stat_open_objects),
    .bist_en              (bist_en),
    .bist_op              (bist_op),
    .bist_port            (bist_port),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .bist_inject          (bist_inject),
    .bist_fail            (bist_fail)
  );

  assign close_parent = '0;
  assign close_area   = '0;
  assign close_sum    = '0;
  assign close_peak   = '0;
`else
  localparam bit OBJECT = 1'b0;

  defect_labeler dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .scan_en              (1'b0),
    .scan_in              (4'h0),
    .scan_out             (scan_out),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_type             (run_type),
    .run_start            (run_start),
    .run_end              (run_end),
    .run_sum              (run_sum),
    .run_peak             (run_peak),
    .run_parent           (run_parent),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_line           (close_line),
    .close_x              (close_x),
    .close_parent         (close_parent),
    .close_area           (close_area),
    .close_sum            (close_sum),
    .close_peak           (close_peak),
    .prog_line            (prog_line),
    .prog_x               (prog_x),
    .stat_run_dropped     (stat_run_dropped),
    .stat_label_exhausted (stat_label_exhausted),
    .stat_saturated       (stat_saturated),
    .stat_idle            (stat_idle),
    .bist_en              (bist_en),
    .bist_op              (bist_op),
    .bist_port            (bist_port),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .bist_inject          (bist_inject),
    .bist_fail            (bist_fail)
  );

  assign close_label        = '0;
  assign fold_ready         = 1'b0;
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
`endif

  // ==========================================================================
  // Case
  // ==========================================================================
  string        test_name  = "";
  string        case_dir   = "tests/cases";
  int           cycle      = 0;
  real          clk_period = 8.696;
  bit           bench_over = 1'b0;

  // The top bit of every stored word marks a word that no file supplied.
  logic [32:0]  header       [0:HEADER_SIZE-1];
  logic [80:0]  stream_words [0:MAX_ITEMS-1];
  logic [96:0]  close_words  [0:MAX_CLOSES-1];
  logic [64:0]  tree_words   [0:MAX_TREE-1];
  logic [104:0] record_words [0:MAX_RECORDS-1];

  int           item_count   = 0;
  int           close_count  = 0;
  int           tree_count   = 0;
  int           record_count = 0;
  int           expect_count [0:3];
  int           expect_open  = 0;
  int           run_stall    = 0;
  int           close_stall  = 0;
  int           rec_stall    = 0;
  int           fold_stall   = 0;
  bit           bist_first   = 1'b0;
  int           ready_policy = 0;
  int           hold_cycles  = 0;
  logic [31:0]  random_state = 32'h1;

  // unwrapped lines of the items and closes, and what each pause waits for
  int           item_line      [0:MAX_ITEMS-1];
  int           close_line_abs [0:MAX_CLOSES-1];
  int           close_segment  [0:MAX_CLOSES-1];
  int           item_segment   [0:MAX_ITEMS-1];
  int           pause_closes   [0:MAX_ITEMS-1];
  int           pause_tree     [0:MAX_ITEMS-1];
  int           pause_records  [0:MAX_ITEMS-1];
  int           tree_line_abs  [0:MAX_TREE-1];
  bit           segment_start  [0:MAX_TREE-1];

  task automatic fail(input string reason);
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("reason: %s (cycle %0d)", reason, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string case_path(input string suffix);
    return {case_dir, "/", test_name, ".", suffix, ".hex"};
  endfunction

  task automatic read_file(input string suffix);
    int handle;
    handle = $fopen(case_path(suffix), "r");
    if (handle == 0) begin
      fail({"cannot open case file ", case_path(suffix)});
      return;
    end
    $fclose(handle);
    case (suffix)
      "hdr"   : $readmemh(case_path(suffix), header);
      "str"   : $readmemh(case_path(suffix), stream_words);
      "cls"   : $readmemh(case_path(suffix), close_words);
      "tre"   : $readmemh(case_path(suffix), tree_words);
      default : $readmemh(case_path(suffix), record_words);
    endcase
  endtask

  task automatic load_case();
    int line;
    int done;
    int evals;
    int segment_tree;

    foreach (header[index])       header[index]       = '1;
    foreach (stream_words[index]) stream_words[index] = '1;
    foreach (close_words[index])  close_words[index]  = '1;
    foreach (tree_words[index])   tree_words[index]   = '1;
    foreach (record_words[index]) record_words[index] = '1;
    read_file("hdr");
    read_file("str");
    read_file("cls");
    if (OBJECT) begin
      read_file("tre");
      read_file("rec");
    end

    // header
    for (int index = 0; index < HEADER_SIZE; index++)
      if (header[index][32])
        fail($sformatf("header file ends before word %0d", index));
    if (header[0][31:0] != (OBJECT ? 32'd0 : 32'd1))
      fail($sformatf("the case is for level kind %0d, which this build does not hold", header[0][31:0]));
    item_count   = int'(header[1][31:0]);
    close_count  = int'(header[2][31:0]);
    tree_count   = int'(header[3][31:0]);
    record_count = int'(header[4][31:0]);
    for (int index = 0; index < 4; index++)
      expect_count[index] = int'(header[5 + index][31:0]);
    expect_open  = int'(header[9][31:0]);
    run_stall    = int'(header[10][31:0]);
    close_stall  = int'(header[11][31:0]);
    rec_stall    = int'(header[12][31:0]);
    fold_stall   = int'(header[13][31:0]);
    bist_first   = header[14][0];
    random_state = {16'h5A17, header[15][15:0]} | 32'h1;
    ready_policy = int'(header[16][1:0]);

    if (item_count < 1 || item_count >= MAX_ITEMS || close_count >= MAX_CLOSES || tree_count >= MAX_TREE
        || record_count >= MAX_RECORDS)
      fail($sformatf("case sizes of %0d items, %0d closes, %0d fold items and %0d records are out of range",
                     item_count, close_count, tree_count, record_count));
    if (stream_words[item_count - 1][80] || !stream_words[item_count][80])
      fail($sformatf("stream file does not hold exactly %0d items", item_count));
    if (close_count > 0 && close_words[close_count - 1][96] || !close_words[close_count + (close_count == 0)][96])
      fail($sformatf("close file does not hold exactly %0d closes", close_count));
    if (tree_count > 0 && tree_words[tree_count - 1][64] || !tree_words[tree_count + (tree_count == 0)][64])
      fail($sformatf("fold file does not hold exactly %0d items", tree_count));
    if (record_count > 0 && record_words[record_count - 1][104]
        || !record_words[record_count + (record_count == 0)][104])
      fail($sformatf("record file does not hold exactly %0d records", record_count));
    if (OBJECT && record_count != close_count)
      fail($sformatf("%0d records for %0d object closes", record_count, close_count));

    // lines of the items, closes and pauses
    line = -1;
    for (int index = 0; index < item_count; index++) begin
      if (item_type(index) == 4'(ITEM_LINE_START))
        line++;
      item_line[index]    = line;
      item_segment[index] = (index > 0) ? item_segment[index - 1] + int'(item_type(index - 1) == CASE_RESET) : 0;
      if (item_type(index) == CASE_RESET)
        line = -1;
    end
    for (int index = 0; index < close_count; index++) begin
      if (int'(close_words[index][91:76]) >= item_count)
        fail($sformatf("close %0d is proved by item %0d, beyond the stream", index, close_words[index][91:76]));
      close_line_abs[index] = item_line[int'(close_words[index][91:76])];
      close_segment[index]  = item_segment[int'(close_words[index][91:76])];
      if (hold_cycles > 0 && close_words[index][92])
        fail($sformatf("close %0d is timed, which a hold of the close port would delay", index));

      // A close that a reset cuts off lies beyond any progress of its segment.
      if (close_words[index][93])
        close_line_abs[index] = 1 << 20;
      else if (LINE_BITS'(close_line_abs[index]) != close_words[index][75:68])
        fail($sformatf("close %0d has line tag %0d, but its proving item lies on line %0d", index,
                       close_words[index][75:68], close_line_abs[index]));
    end

    // Unwrapped lines of the fold items: a FOLD names the line of its parent
    // run, which is the line of the next LINE_DONE or of the one before.
    foreach (segment_start[index]) segment_start[index] = 1'b0;
    for (int index = 0; index < item_count; index++)
      if (item_type(index) == CASE_RESET && int'(stream_words[index][15:0]) < MAX_TREE)
        segment_start[int'(stream_words[index][15:0])] = 1'b1;
    done = 0;
    for (int index = 0; index < tree_count; index++) begin
      if (segment_start[index])
        done = 0;
      if (tree_words[index][61:60] == TREE_LINE_DONE) begin
        tree_line_abs[index] = done;
        done++;
      end else begin
        tree_line_abs[index] = done + int'($signed(LINE_BITS'(tree_words[index][51:44] - LINE_BITS'(done))));
      end
    end

    segment_tree = 0;
    for (int index = 0; index < item_count; index++) begin
      if (item_type(index) == CASE_RESET)
        segment_tree = int'(stream_words[index][15:0]);
      if (item_type(index) != CASE_PAUSE)
        continue;
      pause_closes[index] = 0;
      while (pause_closes[index] < close_count && int'(close_words[pause_closes[index]][91:76]) < index)
        pause_closes[index]++;
      done = 0;
      pause_tree[index] = segment_tree;
      while (done <= item_line[index] && pause_tree[index] < tree_count) begin
        if (tree_words[pause_tree[index]][61:60] == TREE_LINE_DONE)
          done++;
        pause_tree[index]++;
      end
      evals = 0;
      for (int item = 0; item < pause_tree[index]; item++)
        evals += int'(tree_words[item][61:60] == TREE_EVAL);
      pause_records[index] = evals;
    end
  endtask

  // ==========================================================================
  // Stream items
  // ==========================================================================
  function automatic logic [3:0] item_type(input int index);
    return stream_words[index][63:60];
  endfunction

  // Progress that a taken item promises. A MARK at x = 2047 cannot prove the
  // closes of runs that end at 2047, which wait for the LINE_END.
  function automatic int item_progress(input int index);
    logic [79:0] word;
    word = stream_words[index][79:0];
    case (word[63:60])
      4'(ITEM_RUN)      : return int'(word[59:48]) - 1;
      4'(ITEM_MARK)     : return (word[47:36] >= 12'd2047) ? 2046 : int'(word[47:36]);
      4'(ITEM_LINE_END) : return LINE_PIXELS;
      default           : return -1;
    endcase
  endfunction

  // ==========================================================================
  // Random stalls
  // ==========================================================================
  function automatic int next_random();
    random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    return int'(random_state[15:0] % 16'd100);
  endfunction

  function automatic bit stalled(input int percent);
    return next_random() < percent;
  endfunction

  // Ready of an output stream: random, only while valid is shown (lazy), or
  // always while it is not (eager). A hold keeps ready high while nothing is
  // shown and then takes each item only after it has waited that many cycles,
  // which fills the queues behind the port.
  function automatic bit take_ready(input bit valid, input int percent, input int rise);
    if (hold_cycles > 0)
      return !valid || cycle - rise >= hold_cycles;
    case (ready_policy)
      1       : return valid && !stalled(percent);
      2       : return !valid || !stalled(percent);
      default : return !stalled(percent);
    endcase
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin : core_clock
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      if (clk)
        cycle++;
    end
  end

  // ==========================================================================
  // Checker state
  // ==========================================================================
  // Every step runs at the falling edge. It sees the outputs of the current
  // cycle, drives the inputs for it, and so knows each transfer that the
  // next rising edge makes.
  bit           traffic_on     = 1'b0;
  int           last_event     = 0;

  int           items_sent     = 0;
  int           reset_left     = 0;
  int           segment        = 0;
  int           stream_gap     = 0;
  bit           stream_holding = 1'b0;
  bit           stream_fire    = 1'b0;
  int           item_cycle     [0:MAX_ITEMS-1];
  int           last_item      = -1000;
  int           promised_line  = -1;
  int           promised_x     = LINE_PIXELS;

  int           closes_taken   = 0;
  bit           close_taking   = 1'b0;
  bit           close_shown    = 1'b0;
  int           close_rise     = 0;
  logic [87:0]  close_seen     = '0;
  int           close_cycle    [0:MAX_CLOSES-1];
  logic [LABEL_BITS-1:0] close_labels [0:MAX_CLOSES-1];
  bit           label_pending  [0:(1 << LABEL_BITS)-1];

  int           progress_line  = -1;
  int           progress_x     = LINE_PIXELS;

  int           tree_sent      = 0;
  int           lines_done     = 0;
  bit           tree_holding   = 1'b0;
  bit           tree_fire      = 1'b0;
  int           fire_cycle     = 0;
  int           tree_fire_cycle = 0;
  int           last_tree      = -1000;
  int           tree_cycle     [0:MAX_TREE-1];
  int           eval_item      [0:MAX_RECORDS-1];

  int           records_taken  = 0;
  bit           rec_taking     = 1'b0;
  bit           rec_shown      = 1'b0;
  int           rec_rise       = 0;
  logic [103:0] rec_seen       = '0;

  int           pulses         [0:3];
  int           timed_closes   = 0;
  int           timed_records  = 0;
  int           idle_run       = 0;

  // ==========================================================================
  // Stream driver
  // ==========================================================================
  task automatic drive_item(input int index);
    logic [79:0] word;
    word       = stream_words[index][79:0];
    run_valid  = 1'b1;
    run_type   = word[61:60];
    run_start  = word[58:48];
    run_end    = word[46:36];
    run_sum    = word[34:16];
    run_peak   = word[15:8];
    run_parent = word[7:0];
  endtask

  task automatic drive_junk();
    void'(next_random());
    run_valid  = 1'b0;
    run_type   = random_state[1:0];
    run_start  = random_state[12:2];
    run_end    = random_state[23:13];
    run_sum    = random_state[30:12];
    run_peak   = random_state[9:2];
    run_parent = random_state[27:20];
  endtask

  // A LINE_START, or a run at x = 0, promises nothing beyond the end of the line before.
  task automatic promise(input int index);
    if (item_progress(index) < 0)
      return;
    if (item_line[index] > promised_line) begin
      promised_line = item_line[index];
      promised_x    = -1;
    end
    if (item_progress(index) > promised_x)
      promised_x = item_progress(index);
  endtask

  task automatic start_reset(input int index);
    logic [79:0] word;
    word           = stream_words[index][79:0];
    rst_n          = 1'b0;
    reset_left     = RESET_CYCLES;
    segment++;
    closes_taken   = int'(word[35:16]);
    tree_sent      = OBJECT ? int'(word[15:0]) : 0;
    records_taken  = OBJECT ? int'({word[59:48], word[47:36]}) : 0;
    lines_done     = 0;
    tree_holding   = 1'b0;
    tree_fire      = 1'b0;
    fold_valid     = 1'b0;
    close_shown    = 1'b0;
    close_taking   = 1'b0;
    rec_shown      = 1'b0;
    rec_taking     = 1'b0;
    promised_line  = -1;
    promised_x     = LINE_PIXELS;
    progress_line  = -1;
    progress_x     = LINE_PIXELS;
    idle_run       = 0;
    last_event     = cycle;
    foreach (label_pending[label]) label_pending[label] = 1'b0;
    if (closes_taken > close_count || tree_sent > tree_count || records_taken > record_count)
      fail($sformatf("reset item %0d names a segment beyond the case files", index));
  endtask

  // Nothing is offered or taken while the partition is in reset.
  task automatic reset_step();
    if (run_ready || fold_ready || close_valid || rec_valid)
      fail($sformatf("in reset: run_ready %b fold_ready %b close_valid %b rec_valid %b", run_ready, fold_ready,
                     close_valid, rec_valid));
  endtask

  function automatic bit pause_drained(input int index);
    return closes_taken >= pause_closes[index] && tree_sent >= pause_tree[index]
           && records_taken >= pause_records[index] && idle_run >= IDLE_CYCLES;
  endfunction

  task automatic stream_step();
    if (stream_fire) begin
      item_cycle[items_sent] = fire_cycle;
      last_item  = fire_cycle;
      last_event = cycle;
      promise(items_sent);
      items_sent++;
      stream_holding = 1'b0;
      stream_fire    = 1'b0;
      stream_gap     = (items_sent < item_count) ? int'(stream_words[items_sent][79:64]) : 0;
    end
    if (stream_holding) begin
      stream_fire = run_ready;
      fire_cycle  = cycle;
      return;
    end

    // A reset drops whatever the segment before it still owes, and the
    // first item after it is offered in the cycle in which rst_n rises.
    if (reset_left > 0) begin
      reset_left--;
      drive_junk();
      if (reset_left > 0)
        return;
      rst_n = 1'b1;
      items_sent++;
      last_event = cycle;
      stream_gap = 0;
    end
    if (items_sent < item_count && item_type(items_sent) == CASE_RESET) begin
      start_reset(items_sent);
      drive_junk();
      return;
    end

    // a pause drains the partition and then checks the open objects
    if (items_sent < item_count && item_type(items_sent) == CASE_PAUSE) begin
      drive_junk();
      if (!pause_drained(items_sent))
        return;
      if (OBJECT && int'(stat_open_objects) != int'(stream_words[items_sent][35:16]))
        fail($sformatf("stat_open_objects %0d after line %0d, expected %0d", stat_open_objects,
                       item_line[items_sent], stream_words[items_sent][35:16]));
      items_sent++;
      last_event = cycle;
      stream_gap = (items_sent < item_count) ? int'(stream_words[items_sent][79:64]) : 0;
      return;
    end

    if (items_sent >= item_count || stream_gap > 0 || stalled(run_stall)) begin
      if (stream_gap > 0)
        stream_gap--;
      drive_junk();
      return;
    end
    drive_item(items_sent);
    stream_holding = 1'b1;
    stream_fire    = run_ready;
    fire_cycle     = cycle;
  endtask

  // ==========================================================================
  // Closes
  // ==========================================================================
  task automatic close_step();
    logic [95:0] entry;
    logic [87:0] shown;
    int          item;

    // valid and data hold until the transfer
    shown = {close_label, close_line, 1'b0, close_x, close_parent, close_area, 2'b00, close_sum, close_peak};
    if (close_shown && !close_taking && (!close_valid || shown != close_seen))
      fail("close_ changed or dropped its valid before it was taken");
    if (close_valid && (!close_shown || close_taking))
      close_rise = cycle;
    close_shown = close_valid;
    close_seen  = shown;

    close_ready  = take_ready(close_valid, close_stall, close_rise);
    close_taking = close_valid && close_ready;
    if (!close_taking)
      return;

    if (closes_taken >= close_count) begin
      fail($sformatf("unexpected close at line tag %0d, x %0d", close_line, close_x));
      return;
    end
    entry = close_words[closes_taken][95:0];
    if (close_line != entry[75:68] || {1'b0, close_x} != entry[67:56])
      fail($sformatf("close %0d at line tag %0d, x %0d, expected line tag %0d, x %0d", closes_taken, close_line,
                     close_x, entry[75:68], entry[67:56]));
    if (!OBJECT && {close_parent, close_area, 2'b00, close_sum, close_peak} != entry[55:0])
      fail($sformatf("close %0d at line tag %0d, x %0d: parent %0d area %0d sum %0d peak %0d, expected %0d %0d %0d %0d",
                     closes_taken, close_line, close_x, close_parent, close_area, close_sum, close_peak,
                     entry[55:48], entry[47:32], entry[31:8], entry[7:0]));

    // A label stays with its object until the EVAL has read the record.
    if (OBJECT) begin
      if (label_pending[close_label])
        fail($sformatf("close %0d carries label %0d, which an earlier object still holds", closes_taken,
                       close_label));
      label_pending[close_label] = 1'b1;
      close_labels[closes_taken] = close_label;
    end

    item = int'(entry[91:76]);
    timed_closes += int'(entry[92]);
    if (entry[92] && close_rise - item_cycle[item] > CLOSE_CYCLES)
      fail($sformatf("close %0d at line %0d, x %0d came %0d cycles after its proving item, %0d at most",
                     closes_taken, close_line_abs[closes_taken], close_x, close_rise - item_cycle[item],
                     CLOSE_CYCLES));
    close_cycle[closes_taken] = cycle;
    closes_taken++;
    last_event = cycle;
  endtask

  // ==========================================================================
  // Progress
  // ==========================================================================
  function automatic bit close_covered(input int index);
    if (close_segment[index] != segment)
      return 1'b0;
    return close_line_abs[index] < progress_line
           || close_line_abs[index] == progress_line && int'(close_words[index][67:56]) <= progress_x;
  endfunction

  // Line tags count modulo 256, and progress never moves back.
  task automatic progress_step();
    int step;
    int line;
    step = int'(LINE_BITS'(prog_line - LINE_BITS'(progress_line)));
    if (step >= 128)
      fail($sformatf("prog_ moved back from line %0d to line tag %0d", progress_line, prog_line));
    line = progress_line + step;
    if (prog_x > PROG_X_BITS'(LINE_PIXELS))
      fail($sformatf("prog_x %0d is beyond the whole line", prog_x));
    if (step == 0 && int'(prog_x) < progress_x)
      fail($sformatf("prog_ moved back from line %0d, x %0d to x %0d", progress_line, progress_x, prog_x));
    progress_line = line;
    progress_x    = int'(prog_x);

    if (progress_line > promised_line || progress_line == promised_line && progress_x > promised_x)
      fail($sformatf("prog_ at line %0d, x %0d is ahead of the stream, which promised line %0d, x %0d",
                     progress_line, progress_x, promised_line, promised_x));

    // every close up to the progress was taken at an earlier edge
    if (closes_taken < close_count && close_covered(closes_taken))
      fail($sformatf("prog_ at line %0d, x %0d before close %0d at line %0d, x %0d was taken", progress_line,
                     progress_x, closes_taken, close_line_abs[closes_taken], close_words[closes_taken][67:56]));

    // The progress step follows an uncontended close at every level, since
    // both partitions share the core's progress path.
    if (closes_taken > 0 && close_words[closes_taken - 1][92]
        && cycle - close_cycle[closes_taken - 1] > PROGRESS_CYCLES && !close_covered(closes_taken - 1)
        && !(close_words[closes_taken - 1][67:56] == 12'd2047
             && stream_words[int'(close_words[closes_taken - 1][91:76])][63:60] != 4'(ITEM_LINE_END)))
      fail($sformatf("prog_ at line %0d, x %0d more than %0d cycles after close %0d was taken", progress_line,
                     progress_x, PROGRESS_CYCLES, closes_taken - 1));
  endtask

  // ==========================================================================
  // Status pulses and idle
  // ==========================================================================
  task automatic status_step();
    pulses[0] += int'(stat_run_dropped);
    pulses[1] += int'(stat_label_exhausted);
    pulses[2] += int'(stat_saturated);
    pulses[3] += int'(stat_child_dropped);

    if (stat_idle && (close_valid || rec_valid))
      fail("stat_idle with a close or a record waiting on its port");
    // stat_idle is a register behind the input queue, so an idle run counts from the cycle after the last transfer in.
    idle_run = (stat_idle && !stream_fire && !tree_fire && cycle - last_item > 2 && cycle - last_tree > 2)
             ? idle_run + 1 : 0;

    // After a few idle cycles with nothing new, prog_ covers what the stream promised.
    if (idle_run >= 4 && cycle - last_item > 4
        && (progress_line < promised_line || progress_line == promised_line && progress_x < promised_x))
      fail($sformatf("idle with prog_ at line %0d, x %0d, while the stream promised line %0d, x %0d",
                     progress_line, progress_x, promised_line, promised_x));
  endtask

  // ==========================================================================
  // Fold channel, driven as the tree manager does
  // ==========================================================================
  // An EVAL waits for its object's close, and a LINE_DONE for the whole line
  // in prog_. A FOLD goes as soon as the stream has started its parent's
  // line, which tests the partition's own wait for that line's end.
  function automatic bit tree_item_due(input int index);
    case (tree_words[index][61:60])
      TREE_EVAL      : return closes_taken > int'(tree_words[index][19:4]);
      TREE_LINE_DONE : return progress_line > lines_done || progress_line == lines_done && progress_x == LINE_PIXELS;
      default        : return items_sent > 0 && item_line[items_sent - 1] >= tree_line_abs[index];
    endcase
  endfunction

  task automatic tree_step();
    logic [63:0] word;
    if (!OBJECT)
      return;

    if (tree_fire) begin
      word = tree_words[tree_sent][63:0];
      tree_cycle[tree_sent] = tree_fire_cycle;
      last_tree = tree_fire_cycle;
      if (word[61:60] == TREE_EVAL)
        eval_item[int'(word[19:4])] = tree_sent;
      if (word[61:60] == TREE_LINE_DONE)
        lines_done++;
      last_event = cycle;
      tree_sent++;
      tree_holding = 1'b0;
      tree_fire    = 1'b0;
    end
    if (tree_holding) begin
      tree_fire       = fold_ready;
      tree_fire_cycle = cycle;
      return;
    end

    void'(next_random());
    fold_valid = 1'b0;
    fold_op    = random_state[5:4];
    fold_index = random_state[15:8];
    fold_line  = random_state[23:16];
    fold_area  = random_state[27:12];
    fold_peak  = random_state[31:24];
    if (tree_sent >= tree_count || !tree_item_due(tree_sent) || stalled(fold_stall))
      return;

    word         = tree_words[tree_sent][63:0];
    fold_valid   = 1'b1;
    fold_op      = word[61:60];
    fold_index   = (word[61:60] == TREE_EVAL) ? close_labels[int'(word[19:4])] : word[59:52];
    fold_line    = word[51:44];
    fold_area    = word[43:28];
    fold_peak    = word[27:20];
    tree_holding = 1'b1;
    tree_fire       = fold_ready;
    tree_fire_cycle = cycle;
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================
  // An EVAL of a timed close is uncontended when nothing but the close's
  // proving item entered the stream or the fold channel for a while before
  // it, and no stream item came until its record was due.
  function automatic bit uncontended(input int record, input int item);
    int taken;
    if (run_stall != 0 || rec_stall != 0 || fold_stall != 0 || !close_words[record][92])
      return 1'b0;
    taken = tree_cycle[item];
    if (item > 0 && taken - tree_cycle[item - 1] <= QUIET_CYCLES)
      return 1'b0;
    for (int index = items_sent - 1; index >= 0 && item_cycle[index] >= taken - QUIET_CYCLES; index--)
      if (item_cycle[index] <= taken + RECORD_CYCLES && index != int'(close_words[record][91:76]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic record_step();
    logic [103:0] entry;
    logic [103:0] shown;
    int           item;
    if (!OBJECT)
      return;

    shown = {rec_line, 1'b0, rec_x, rec_area, 1'b0, rec_xmin, 1'b0, rec_xmax, rec_defect_area, rec_severe_area,
             rec_count, rec_peak};
    if (rec_shown && !rec_taking && (!rec_valid || shown != rec_seen))
      fail("rec_ changed or dropped its valid before it was taken");
    if (rec_valid && (!rec_shown || rec_taking))
      rec_rise = cycle;
    rec_shown = rec_valid;
    rec_seen  = shown;

    rec_ready  = take_ready(rec_valid, rec_stall, rec_rise);
    rec_taking = rec_valid && rec_ready;
    if (!rec_taking)
      return;

    if (records_taken >= record_count) begin
      fail($sformatf("unexpected record of line tag %0d, x %0d", rec_line, rec_x));
      return;
    end
    entry = record_words[records_taken][103:0];
    if (shown != entry)
      fail($sformatf("record %0d: line %0d x %0d area %0d extent %0d..%0d children %0d, %0d count %0d peak %0d; expected line %0d x %0d area %0d extent %0d..%0d children %0d, %0d count %0d peak %0d",
                     records_taken, rec_line, rec_x, rec_area, rec_xmin, rec_xmax, rec_defect_area,
                     rec_severe_area, rec_count, rec_peak, entry[103:96], entry[94:84], entry[83:68],
                     entry[66:56], entry[54:44], entry[43:28], entry[27:12], entry[11:8], entry[7:0]));
    if (eval_item[records_taken] < 0 || eval_item[records_taken] >= tree_sent)
      fail($sformatf("record %0d came before its EVAL", records_taken));
    item = eval_item[records_taken];
    if (uncontended(records_taken, item)) begin
      timed_records++;
      if (rec_rise - tree_cycle[item] > RECORD_CYCLES)
        fail($sformatf("record %0d came %0d cycles after its EVAL, %0d at most", records_taken,
                       rec_rise - tree_cycle[item], RECORD_CYCLES));
    end
    label_pending[close_labels[records_taken]] = 1'b0;
    records_taken++;
    last_event = cycle;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  always @(negedge clk) begin
    if (traffic_on && !bench_over && !rst_n) begin
      reset_step();
      stream_step();
    end else if (traffic_on && !bench_over) begin
      progress_step();
      status_step();
      close_step();
      record_step();
      tree_step();
      stream_step();
      if (cycle - last_event > STUCK_CYCLES)
        fail($sformatf("no transfer for %0d cycles: %0d of %0d items, %0d of %0d closes, %0d of %0d fold items, %0d of %0d records, prog_ at line %0d, x %0d, idle for %0d cycles",
                       STUCK_CYCLES, items_sent, item_count, closes_taken, close_count, tree_sent, tree_count,
                       records_taken, record_count, progress_line, progress_x, idle_run));
    end
  end

  function automatic bit traffic_done();
    return items_sent == item_count && closes_taken == close_count && tree_sent == tree_count
           && records_taken == record_count && idle_run >= IDLE_CYCLES && !stream_holding && !tree_holding;
  endfunction

  task automatic finish_traffic();
    string names [0:3] = '{"stat_run_dropped", "stat_label_exhausted", "stat_saturated", "stat_child_dropped"};
    do
      @(negedge clk);
    while (!traffic_done() && !bench_over);
    traffic_on = 1'b0;
    if (progress_line != promised_line || progress_x != LINE_PIXELS)
      fail($sformatf("prog_ ends at line %0d, x %0d, not at the whole of line %0d", progress_line, progress_x,
                     promised_line));
    for (int index = 0; index < 4; index++)
      if (pulses[index] != expect_count[index])
        fail($sformatf("%s pulsed %0d times, expected %0d", names[index], pulses[index], expect_count[index]));
    if (OBJECT && expect_open != 16'hFFFF && int'(stat_open_objects) != expect_open)
      fail($sformatf("stat_open_objects %0d at the end, expected %0d", stat_open_objects, expect_open));
    $display("%0d items, %0d closes (%0d timed), %0d fold items, %0d records (%0d timed), pulses %0d %0d %0d %0d, %0d cycles",
             item_count, close_count, timed_closes, tree_count, record_count, timed_records, pulses[0], pulses[1],
             pulses[2], pulses[3], cycle);
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  int window_port      = -1;
  int phase_operations = 0;

  // One broadcast operation per cycle, driven at the falling edge, with
  // TEST_MODE inside the window of the port that window_port names.
  task automatic bist_operation(input logic [1:0] operation, input logic port, input int address,
                                input logic value);
    @(negedge clk);
    bist_op   = operation;
    bist_port = port;
    bist_addr = 9'(address);
    bist_data = value;
    test_mode = window_port == int'(port) && operation != BIST_IDLE && phase_operations >= WINDOW_LEAD
                && phase_operations < WINDOW_LEAD + WINDOW_LENGTH;
    if (operation != BIST_IDLE)
      phase_operations++;
  endtask

  task automatic march_element(input logic port, input bit up, input int reads, input logic read_value,
                               input int writes, input logic write_value);
    for (int step = 0; step < MARCH_ADDRESSES; step++) begin
      int address;
      address = up ? step : MARCH_ADDRESSES - 1 - step;
      if (reads != 0)
        bist_operation(BIST_READ, port, address, read_value);
      if (writes != 0)
        bist_operation(BIST_WRITE, port, address, write_value);
    end
  endtask

  task automatic march_c_minus(input logic port);
    phase_operations = 0;
    march_element(port, 1'b1, 0, 1'b0, 1, 1'b0);
    march_element(port, 1'b1, 1, 1'b0, 1, 1'b1);
    march_element(port, 1'b1, 1, 1'b1, 1, 1'b0);
    march_element(port, 1'b0, 1, 1'b0, 1, 1'b1);
    march_element(port, 1'b0, 1, 1'b1, 1, 1'b0);
    march_element(port, 1'b1, 1, 1'b0, 0, 1'b0);
    if (phase_operations != PORT_OPERATIONS)
      fail($sformatf("%0d March operations on port %0d, expected %0d", phase_operations, port, PORT_OPERATIONS));
  endtask

  task automatic bist_clear_pulse();
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
  endtask

  task automatic bist_settle(input logic [3:0] expect_fail, input string stage);
    bist_operation(BIST_IDLE, 1'b0, 0, 1'b0);
    repeat (8) @(negedge clk);
    if (bist_fail !== expect_fail)
      fail($sformatf("bist_fail %b after %s, expected %b", bist_fail, stage, expect_fail));
  endtask

  // March C- on both ports, then each macro's expected data inverted in turn.
  task automatic run_bist();
    @(negedge clk);
    bist_en = 1'b1;
    for (int port = 0; port < 2; port++) begin
      march_c_minus(port[0]);
      bist_settle(4'h0, $sformatf("March C- on port %0d", port));
    end

    for (int macro = 0; macro < 4; macro++) begin
      bist_inject = 4'(1 << macro);
      march_element(macro[0], 1'b1, 1, 1'b0, 0, 1'b0);
      bist_settle(bist_inject, $sformatf("reads with macro %0d inverted", macro));
      bist_inject = 4'h0;
      march_element(macro[0], 1'b1, 1, 1'b0, 0, 1'b0);
      bist_settle(4'(1 << macro), $sformatf("clean reads after macro %0d failed", macro));
      bist_clear_pulse();
      bist_settle(4'h0, $sformatf("the clear after macro %0d", macro));
    end

    // Test mode deselects both ports of every macro, so every macro fails
    for (int window = 0; window < 2; window++) begin
      window_port = window;
      for (int port = 0; port < 2; port++)
        march_c_minus(port[0]);
      window_port = -1;
      bist_settle(4'hF, $sformatf("March C- with test mode over the port %0d phase", window));
      if (test_mode !== 1'b0)
        fail("test mode still high after its window");
      bist_clear_pulse();
      bist_settle(4'h0, $sformatf("the clear after test mode on port %0d", window));
    end

    // recovery
    for (int port = 0; port < 2; port++) begin
      march_c_minus(port[0]);
      bist_settle(4'h0, $sformatf("March C- on port %0d after the test mode runs", port));
    end
    @(negedge clk);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  task automatic reset_partition();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin : main_sequence
    foreach (label_pending[index]) label_pending[index] = 1'b0;
    foreach (eval_item[index]) eval_item[index] = -1;
    foreach (pulses[index]) pulses[index] = 0;
    foreach (item_cycle[index]) item_cycle[index] = 0;
    foreach (close_cycle[index]) close_cycle[index] = 0;
    foreach (close_labels[index]) close_labels[index] = '0;
    foreach (tree_cycle[index]) tree_cycle[index] = 0;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hold=%d", hold_cycles));
    if (clk_period < 1.0 || clk_period > 1000.0)
      fail($sformatf("CLK period %0.3f ns is not usable", clk_period));
    load_case();
    $display("test %s: %s level, %0d items, %0d closes, %0d fold items, %0d records", test_name,
             OBJECT ? "object" : "defect", item_count, close_count, tree_count, record_count);

    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    if (bist_first) begin
      repeat (2) @(negedge clk);
      run_bist();
      reset_partition();
    end

    // The first item goes out in the cycle after the reset ends.
    last_event = cycle;
    traffic_on = 1'b1;
    finish_traffic();
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

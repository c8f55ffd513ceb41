// ============================================================================
// x_check_tb.sv : four-state check of the datapath unit outputs (Icarus)
// ============================================================================
`timescale 1ns/1ps

module x_check_tb;
  import labeler_pkg::*;
  import ccl_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  logic lval = 1'b0;
  logic [7:0] data = 8'd0;
  logic intake_stop = 1'b0;

  always #4.348 clk = !clk;

  initial begin
    #2.1;
    forever #6.25 pclk = !pclk;
  end

  // ---- West units ------------------------------------------------------------
  logic                         intake_stopped;
  logic                         pixel_idle;
  logic                         pixel_valid;
  logic                         pixel_first;
  logic                         pixel_last;
  logic [X_BITS-1:0]            pixel_x;
  logic [7:0]                   pixel_value;
  logic                         line_cut;
  logic [4:0]                   pixel_counts;
  logic [2:0]                   item_valid;
  logic [2:0][1:0]              item_type;
  logic [2:0][X_BITS-1:0]       item_start;
  logic [2:0][X_BITS-1:0]       item_end;
  logic [2:0][RUN_SUM_BITS-1:0] item_sum;
  logic [2:0][PEAK_BITS-1:0]    item_peak;
  logic [2:0][LABEL_BITS:0]     item_parent;
  logic                         coder_idle;
  logic [2:0]                   run_valid;
  logic [2:0][1:0]              run_type;
  logic [X_BITS-1:0]            object_start;
  logic [X_BITS-1:0]            object_end;
  logic [1:0][X_BITS-1:0]       child_start;
  logic [1:0][X_BITS-1:0]       child_end;
  logic [1:0][RUN_SUM_BITS-1:0] child_sum;
  logic [1:0][PEAK_BITS-1:0]    child_peak;
  logic [1:0][LABEL_BITS-1:0]   child_parent;
  logic [2:0]                   queue_full;
  logic [1:0]                   children_dropped;
  logic                         dispatch_idle;

  pixel_input u_pixel_input (
    .pclk, .pclk_rst_n, .lval, .data, .clk, .rst_n, .intake_stop, .intake_stopped,
    .idle (pixel_idle), .pixel_valid, .pixel_first, .pixel_last, .pixel_x, .pixel_value,
    .line_cut, .cnt_lines (pixel_counts[0]), .cnt_lines_cut (pixel_counts[1]),
    .cnt_pixels_dropped (pixel_counts[2]), .cnt_queue_full (pixel_counts[3]),
    .cnt_bist_lines_lost (pixel_counts[4])
  );

  run_coder u_run_coder (
    .clk, .rst_n, .pixel_valid, .pixel_first, .pixel_last, .pixel_x, .pixel_value, .line_cut,
    .threshold_object (9'd100), .threshold_defect (9'd150), .threshold_severe (9'd200),
    .item_valid, .item_type, .item_start, .item_end, .item_sum, .item_peak, .item_parent,
    .idle (coder_idle)
  );

  run_dispatch u_run_dispatch (
    .clk, .rst_n, .test_mode (1'b0), .item_valid, .item_type, .item_start, .item_end, .item_sum, .item_peak,
    .item_parent, .object_run_valid (run_valid[0]), .object_run_ready (1'b1),
    .object_run_type (run_type[0]), .object_run_start (object_start),
    .object_run_end (object_end), .defect_run_valid (run_valid[1]), .defect_run_ready (1'b1),
    .defect_run_type (run_type[1]), .defect_run_start (child_start[0]),
    .defect_run_end (child_end[0]), .defect_run_sum (child_sum[0]),
    .defect_run_peak (child_peak[0]), .defect_run_parent (child_parent[0]),
    .severe_run_valid (run_valid[2]), .severe_run_ready (1'b1), .severe_run_type (run_type[2]),
    .severe_run_start (child_start[1]), .severe_run_end (child_end[1]),
    .severe_run_sum (child_sum[1]), .severe_run_peak (child_peak[1]),
    .severe_run_parent (child_parent[1]), .cnt_queue_full (queue_full),
    .cnt_children_dropped (children_dropped), .idle (dispatch_idle)
  );

  // ---- East units ------------------------------------------------------------
  logic                   close_valid = 1'b0;
  logic [2:0]             close_ready;
  logic [LINE_BITS-1:0]   prog_line = 8'hFF;
  logic [PROG_X_BITS-1:0] prog_x = 12'd2048;
  logic                   fold_valid;
  logic [1:0]             fold_op;
  logic [LABEL_BITS-1:0]  fold_index;
  logic [LINE_BITS-1:0]   fold_line;
  logic [AREA_BITS-1:0]   fold_area;
  logic [PEAK_BITS-1:0]   fold_peak;
  logic                   tree_idle;
  logic                   eval_issue;
  logic                   eval_severe;
  logic [AREA_BITS-1:0]   eval_severe_area;
  logic                   eval_severe_ready;
  logic                   rec_valid = 1'b0;
  logic                   rec_ready;
  logic                   event_load;
  logic                   event_valid;
  logic [X_BITS-1:0]      event_xmin;
  logic [X_BITS-1:0]      event_xmax;
  logic                   cnt_objects;
  logic                   cnt_rejects;
  logic                   cnt_saturated;
  logic                   rule_idle;
  logic                   eclk;
  logic                   estb;
  logic [11:0]            ed;
  logic                   cnt_events_dropped;
  logic                   event_idle;

  tree_manager u_tree_manager (
    .clk, .rst_n, .test_mode (1'b0), .defect_close_valid (close_valid), .defect_close_ready (close_ready[0]),
    .defect_close_line (8'd0), .defect_close_x (11'd40), .defect_close_parent (8'd3),
    .defect_close_area (16'd9), .defect_close_peak (8'd20), .defect_prog_line (prog_line),
    .defect_prog_x (prog_x), .severe_close_valid (1'b0), .severe_close_ready (close_ready[1]),
    .severe_close_line (8'd0), .severe_close_x (11'd0), .severe_close_parent (8'd0),
    .severe_close_area (16'd0), .severe_close_peak (8'd0), .severe_prog_line (prog_line),
    .severe_prog_x (prog_x), .object_close_valid (close_valid),
    .object_close_ready (close_ready[2]), .object_close_label (8'd5),
    .object_close_line (8'd0), .object_close_x (11'd40), .object_prog_line (prog_line),
    .object_prog_x (prog_x), .fold_valid, .fold_ready (1'b1), .fold_op, .fold_index,
    .fold_line, .fold_area, .fold_peak, .eval_issue, .eval_severe, .eval_severe_area,
    .eval_severe_ready, .idle (tree_idle)
  );

  rule_evaluator u_rule_evaluator (
    .clk, .rst_n, .test_mode (1'b0), .rec_valid, .rec_ready, .rec_area (16'd100), .rec_xmin (11'd10),
    .rec_xmax (11'd70), .rec_defect_area (16'd30), .rec_severe_area (16'd0),
    .rec_count (4'd1), .rec_peak (8'd20), .eval_issue, .eval_severe, .eval_severe_area,
    .eval_severe_ready,
    .rule_kind ({RULE_COUNT{2'd0}}), .rule_value ({RULE_COUNT{8'd64}}),
    .reject_mask ({RULE_COUNT{1'b1}}), .event_load, .event_valid, .event_xmin, .event_xmax,
    .cnt_objects,
    .cnt_rejects, .cnt_saturated, .idle (rule_idle)
  );

  event_output u_event_output (
    .clk, .rst_n, .port_rst_n, .test_mode (1'b0), .event_load, .event_valid, .event_xmin, .event_xmax, .eclk, .estb,
    .ed,
    .cnt_events_dropped, .idle (event_idle)
  );

  // ---- Unknown check ---------------------------------------------------------
  int errors = 0;
  int checks = 0;
  logic acted = 1'b0;

  always @(posedge clk) begin
    #1;
    if (acted && rst_n && port_rst_n) begin
      checks = checks + 1;
      if ($isunknown({intake_stopped, pixel_idle, pixel_valid, line_cut, pixel_counts,
                      item_valid, coder_idle, run_valid, queue_full, children_dropped,
                      dispatch_idle, close_ready, fold_valid, tree_idle, eval_issue,
                      eval_severe, eval_severe_ready, rec_ready, event_load, event_valid,
                      cnt_objects, cnt_rejects, cnt_saturated, rule_idle, eclk, estb, ed,
                      cnt_events_dropped, event_idle})) begin
        $display("FAIL: unknown control output at %t", $time);
        errors = errors + 1;
      end
      if (pixel_valid && $isunknown({pixel_first, pixel_last, pixel_x, pixel_value})) begin
        $display("FAIL: unknown pixel at %t", $time);
        errors = errors + 1;
      end
      if ((run_valid[0] && $isunknown({run_type[0], object_start, object_end}))
          || (run_valid[1] && $isunknown({run_type[1], child_start[0], child_end[0],
                                          child_sum[0], child_peak[0], child_parent[0]}))) begin
        $display("FAIL: unknown run item at %t", $time);
        errors = errors + 1;
      end
      if (fold_valid && $isunknown({fold_op, fold_index, fold_line, fold_area, fold_peak})) begin
        $display("FAIL: unknown fold at %t", $time);
        errors = errors + 1;
      end
    end
    if (!rst_n && !port_rst_n)
      acted = 1'b1;
  end

  // ---- Stimulus --------------------------------------------------------------------
  task automatic camera_line(input integer length);
    integer x;
    for (x = 0; x < length; x = x + 1) begin
      @(negedge pclk);
      lval = 1'b1;
      data = ((x / 37) % 3 == 0) ? 8'd230 : (((x / 11) % 2 == 0) ? 8'd120 : 8'd10);
    end
    @(negedge pclk);
    lval = 1'b0;
    repeat (60) @(negedge pclk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    port_rst_n = 1'b1;
    rst_n      = 1'b1;
    @(negedge pclk);
    pclk_rst_n = 1'b1;
    repeat (20) @(negedge pclk);
    camera_line(2048);
    camera_line(700);
    camera_line(2100);

    @(negedge clk);
    close_valid = 1'b1;
    @(negedge clk);
    close_valid = 1'b0;
    prog_line = 8'd0;
    prog_x    = 12'd2048;
    repeat (4) @(negedge clk);
    rec_valid = 1'b1;
    @(negedge clk);
    rec_valid = 1'b0;
    repeat (100) @(posedge clk);

    if (!pixel_idle || !coder_idle || !dispatch_idle || !tree_idle || !rule_idle
        || !event_idle) begin
      $display("FAIL: a unit is not idle at the end");
      errors = errors + 1;
    end
    $display("%0d cycles checked", checks);
    if (errors == 0)
      $display("PASS x_check_tb");
    else
      $display("FAIL x_check_tb: %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// run_coder.sv : threshold compare and per-level run streams
// ============================================================================
module run_coder
  import labeler_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // ---- Pixels from the intake ----------------------------------------------
  input  logic                         pixel_valid,
  input  logic                         pixel_first,
  input  logic                         pixel_last,
  input  logic [X_BITS-1:0]            pixel_x,
  input  logic [7:0]                   pixel_value,
  input  logic                         line_cut,

  // ---- Threshold registers -------------------------------------------------
  input  logic [8:0]                   threshold_object,
  input  logic [8:0]                   threshold_defect,
  input  logic [8:0]                   threshold_severe,

  // ---- Items per level (0 object, 1 defect, 2 severe) ----------------------
  output logic [2:0]                   item_valid,
  output logic [2:0][1:0]              item_type,
  output logic [2:0][X_BITS-1:0]       item_start,
  output logic [2:0][X_BITS-1:0]       item_end,
  output logic [2:0][RUN_SUM_BITS-1:0] item_sum,
  output logic [2:0][PEAK_BITS-1:0]    item_peak,
  output logic [2:0][LABEL_BITS:0]     item_parent,

  output logic                         idle
);

  localparam int LEVELS      = 3;
  localparam int LOW_BITS    = 10;
  localparam int HIGH_BITS   = RUN_SUM_BITS - LOW_BITS;
  localparam int MARK_BITS   = X_BITS + 1;
  localparam int INDEX_BITS  = LABEL_BITS + 1;

  logic [LEVELS-1:0][8:0]           threshold;
  logic [LEVELS-1:0][8:0]           shadow;
  logic                             in_line;

  logic [LEVELS-1:0]                hit;
  logic [LEVELS-1:0][7:0]           contrast;
  logic [LEVELS-1:0]                class_bit;

  logic                             compare_valid;
  logic                             compare_first;
  logic                             compare_last;
  logic                             compare_cut;
  logic [X_BITS-1:0]                compare_x;
  logic [LEVELS-1:0]                compare_class;
  logic [LEVELS-1:0][7:0]           compare_contrast;

  logic [X_BITS-1:0]                last_x;
  logic                             line_was_cut;
  logic [INDEX_BITS-1:0]            object_count;
  logic [INDEX_BITS-1:0]            object_index;
  logic                             object_opens;
  logic [LEVELS-1:0]                busy;

  assign threshold[0] = threshold_object;
  assign threshold[1] = threshold_defect;
  assign threshold[2] = threshold_severe;

  // ==========================================================================
  // Stage 1: threshold compare in the FIFO read cycle
  // ==========================================================================

  // Shadow thresholds follow the registers between lines and hold from the
  // cycle before the first pixel, which is compared with them as well. A
  // write during a line therefore applies from the next line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow  <= '0;
      in_line <= 1'b0;
    end else begin
      if (!in_line && !(pixel_valid && pixel_first))
        shadow <= threshold;
      if (pixel_valid && pixel_first)
        in_line <= 1'b1;
      else if ((pixel_valid && pixel_last) || line_cut)
        in_line <= 1'b0;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_compare
    logic       polarity;
    logic [7:0] level_threshold;
    logic [7:0] minuend;
    logic [7:0] subtrahend;
    logic [8:0] difference;

    assign polarity        = shadow[level][8];
    assign level_threshold = shadow[level][7:0];
    assign minuend         = polarity ? level_threshold : pixel_value;
    assign subtrahend      = polarity ? pixel_value : level_threshold;
    assign difference      = {1'b0, minuend} - {1'b0, subtrahend};
    assign hit[level]      = !difference[8] && difference[7:0] != '0;
    assign contrast[level] = difference[7:0];
  end

  assign class_bit[0] = hit[0];
  assign class_bit[1] = hit[1] && class_bit[0];
  assign class_bit[2] = hit[2] && class_bit[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid    <= 1'b0;
      compare_first    <= 1'b0;
      compare_last     <= 1'b0;
      compare_cut      <= 1'b0;
      compare_x        <= '0;
      compare_class    <= '0;
      compare_contrast <= '0;
    end else begin
      compare_valid <= pixel_valid;
      compare_first <= pixel_valid && pixel_first;
      compare_last  <= pixel_valid && pixel_last;
      compare_cut   <= line_cut;
      if (pixel_valid) begin
        compare_x        <= pixel_x;
        compare_class    <= class_bit;
        compare_contrast <= contrast;
      end
    end
  end

  // ==========================================================================
  // Stage 2: object run index
  // ==========================================================================

  // Object runs are numbered in start order. The index saturates at 256, so
  // bit 8 marks a child whose object run the labeler will drop.
  assign object_opens = compare_valid && compare_class[0] && (compare_first || !g_level[0].open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_x       <= '0;
      line_was_cut <= 1'b0;
      object_count <= '0;
      object_index <= '0;
    end else begin
      if (compare_valid)
        last_x <= compare_x;
      if (compare_first)
        line_was_cut <= 1'b0;
      else if (compare_cut)
        line_was_cut <= 1'b1;
      if (compare_first) begin
        object_count <= INDEX_BITS'(compare_class[0]);
        object_index <= '0;
      end else if (object_opens) begin
        object_index <= object_count;
        if (!object_count[INDEX_BITS-1])
          object_count <= object_count + INDEX_BITS'(1);
      end
    end
  end

  // ==========================================================================
  // Stage 2: runs, marks and line items per level
  // ==========================================================================

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic                  in_class;
    logic [7:0]            pixel_contrast;
    logic                  open;
    logic [X_BITS-1:0]     start;
    logic [LOW_BITS-1:0]   sum_low;
    logic [HIGH_BITS-1:0]  sum_high;
    logic                  carry;
    logic [LOW_BITS:0]     low_next;
    logic [PEAK_BITS-1:0]  peak;
    logic [MARK_BITS-1:0]  announced;
    logic [MARK_BITS-1:0]  mark_count;
    logic                  final_owed;
    logic                  end_owed;
    logic                  ended;
    logic                  accumulate;
    logic                  begin_run;
    logic                  send_mark;

    assign in_class       = compare_class[level];
    assign pixel_contrast = compare_contrast[level];
    assign ended          = compare_valid && !compare_first && open && !in_class;
    assign begin_run      = compare_valid && in_class && (compare_first || !open);
    assign accumulate     = compare_valid && in_class && !compare_first && open;
    assign low_next       = {1'b0, sum_low} + (LOW_BITS + 1)'(pixel_contrast);

    always_comb begin
      if (!in_class)
        mark_count = {1'b0, compare_x} + MARK_BITS'(1);
      else if (open)
        mark_count = {1'b0, start};
      else
        mark_count = {1'b0, compare_x};
    end

    assign send_mark = compare_valid && !compare_first && !compare_last && !ended
                       && mark_count > announced;

    // ---- Run state ---------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open     <= 1'b0;
        start    <= '0;
        sum_low  <= '0;
        sum_high <= '0;
        carry    <= 1'b0;
        peak     <= '0;
      end else begin
        if (begin_run) begin
          open     <= !compare_last;
          start    <= compare_x;
          sum_low  <= LOW_BITS'(pixel_contrast);
          sum_high <= '0;
          carry    <= 1'b0;
          peak     <= pixel_contrast;
        end else begin
          if (accumulate) begin
            sum_low <= low_next[LOW_BITS-1:0];
            carry   <= low_next[LOW_BITS];
            if (pixel_contrast > peak)
              peak <= pixel_contrast;
          end else begin
            carry <= 1'b0;
          end
          sum_high <= sum_high + HIGH_BITS'(carry);
          if (ended || compare_last || compare_cut)
            open <= 1'b0;
        end
      end
    end

    // ---- Line end bookkeeping ----------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        announced  <= '0;
        final_owed <= 1'b0;
        end_owed   <= 1'b0;
      end else begin
        if (compare_first)
          announced <= '0;
        else if (send_mark)
          announced <= mark_count;
        if (compare_last)
          final_owed <= in_class;
        else if (compare_cut)
          final_owed <= open;
        else
          final_owed <= 1'b0;
        if (compare_last || compare_cut)
          end_owed <= 1'b1;
        else if (!final_owed)
          end_owed <= 1'b0;
      end
    end

    // ---- Item ----------------------------------------------------------------
    always_comb begin
      item_valid[level] = 1'b1;
      item_type[level]  = ITEM_MARK;
      item_start[level] = start;
      item_end[level]   = last_x;
      if (final_owed || ended) begin
        item_type[level] = ITEM_RUN;
      end else if (end_owed) begin
        // The end field of a LINE_END is 1 for a line cut short.
        item_type[level] = ITEM_LINE_END;
        item_end[level]  = X_BITS'(line_was_cut);
      end else if (compare_first) begin
        item_type[level] = ITEM_LINE_START;
        item_end[level]  = '0;
      end else begin
        item_valid[level] = send_mark;
        item_end[level]   = X_BITS'(mark_count - MARK_BITS'(1));
      end
    end

    assign item_sum[level]    = {sum_high + HIGH_BITS'(carry), sum_low};
    assign item_peak[level]   = peak;
    assign item_parent[level] = object_index;
    assign busy[level]        = open || final_owed || end_owed;
  end

  assign idle = !in_line && !compare_valid && !compare_cut && busy == '0;

endmodule

// ============================================================================
// labeler_run_queue.sv : input queue of the run stream
// ============================================================================
module labeler_run_queue
  import labeler_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // ---- Run stream --------------------------------------------------------------
  input  logic                    run_valid,
  output logic                    run_ready,
  input  logic [1:0]              run_type,
  input  logic [X_BITS-1:0]       run_start,
  input  logic [X_BITS-1:0]       run_end,
  input  logic [RUN_SUM_BITS-1:0] run_sum,
  input  logic [PEAK_BITS-1:0]    run_peak,
  input  logic [LABEL_BITS-1:0]   run_parent,

  // ---- Head item ---------------------------------------------------------------
  output logic                    head_valid,
  output logic [1:0]              head_type,
  output logic [X_BITS-1:0]       head_start,
  output logic [X_BITS-1:0]       head_end,
  output logic [X_BITS:0]         head_end_next,
  output logic [X_BITS:0]         head_start_gap,
  output logic [RUN_SUM_BITS-1:0] head_sum,
  output logic [PEAK_BITS-1:0]    head_peak,
  output logic [LABEL_BITS-1:0]   head_parent,
  input  logic                    pop,

  output logic                    empty
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int ITEM_BITS  = 2 + 4 * X_BITS + 2 + RUN_SUM_BITS + PEAK_BITS + LABEL_BITS;

  logic [ITEM_BITS-1:0] items [DEPTH];
  logic [PTR_BITS:0]    count;
  logic [PTR_BITS:0]    count_next;
  logic [PTR_BITS:0]    tail;
  logic [PTR_BITS:0]    store_index;
  logic                 push;
  logic                 overwrite;
  logic [ITEM_BITS-1:0] incoming;

  // The head always sits in entry 0, so the matcher starts from a register.
  // The pixel after the end and the pixel before the start (with a borrow bit
  // for x = 0) are formed on the way in, to keep two incrementers out of the
  // matcher's decision.
  assign incoming = {run_type, run_start, run_end, {1'b0, run_end} + 1'b1, {1'b0, run_start} - 1'b1,
                     run_sum, run_peak, run_parent};
  assign {head_type, head_start, head_end, head_end_next, head_start_gap,
          head_sum, head_peak, head_parent} = items[0];
  assign head_valid = count != 0;
  assign empty      = count == 0;
  assign tail       = count - 1'b1;

  // ---- Mark coalescing ---------------------------------------------------------
  // A queued MARK is replaced by the item behind it: every later item implies
  // at least as much progress, so the labeler never spends a slot on it.
  assign push      = run_valid && run_ready;
  assign overwrite = push
                  && count != 0
                  && items[tail[PTR_BITS-1:0]][ITEM_BITS-1 -: 2] == ITEM_MARK
                  && run_type != ITEM_LINE_START
                  && !(pop && count == 1);

  always_comb begin
    count_next = count;
    if (push && !overwrite) begin
      count_next = count_next + 1'b1;
    end
    if (pop) begin
      count_next = count_next - 1'b1;
    end
    store_index = (overwrite ? tail : count) - (PTR_BITS+1)'(pop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      run_ready <= 1'b0;
    end else begin
      count     <= count_next;
      run_ready <= count_next < (PTR_BITS+1)'(DEPTH);
    end
  end

  // The items' clock runs whenever the queue holds an item or one is
  // offered, and each item keeps its value unless it is stored or shifted.
  // The gate enable then comes from the count register and the port alone,
  // since pop comes late out of the matcher and a clock gate must see its
  // enable ahead of the flip-flops' clock.
  logic items_awake;

  assign items_awake = run_valid || count != 0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_item
    logic item_clk;
    logic item_store;
    logic item_shift;

    assign item_store = push && store_index == (PTR_BITS+1)'(i);
    assign item_shift = pop && i < DEPTH - 1;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (items_awake),
      .test_enable (test_mode),
      .gated_clk   (item_clk)
    );

    logic [ITEM_BITS-1:0] item;

    always_ff @(posedge item_clk or negedge rst_n) begin
      if (!rst_n) begin
        item <= '0;
      end else if (item_store) begin
        item <= incoming;
      end else if (item_shift) begin
        item <= items[(i + 1) % DEPTH];
      end
    end

    assign items[i] = item;
  end

endmodule

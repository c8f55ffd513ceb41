// ============================================================================
// run_dispatch_queue.sv : item queue with mark coalescing for one level
// ============================================================================
module run_dispatch_queue #(
  parameter int WIDTH   = 24,
  parameter int DEPTH   = 16,
  parameter int RESERVE = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_mark,
  input  logic             in_line,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             overflow,
  output logic             idle
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = POINTER_BITS + 1;

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] tail_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   limit;
  logic                    tail_mark;

  logic                    out_free;
  logic                    take_stored;
  logic                    bypass;
  logic                    replace;
  logic                    push;
  logic                    lost;

  // ==========================================================================
  // Queue decisions
  // ==========================================================================

  // A new MARK overwrites a MARK still waiting at the tail, so marks never
  // pile up. Line items may use the last RESERVE entries, runs and marks not,
  // so an overflow loses runs and marks but keeps the line structure.
  assign out_free     = !out_valid || out_ready;
  assign take_stored  = out_free && count != '0;
  assign bypass       = in_valid && out_free && count == '0;
  assign tail_pointer = write_pointer - POINTER_BITS'(1);
  assign replace      = in_valid && !bypass && in_mark && tail_mark && count != '0
                        && !(count == COUNT_BITS'(1) && take_stored);
  assign limit        = in_line ? COUNT_BITS'(DEPTH) : COUNT_BITS'(DEPTH - RESERVE);
  assign push         = in_valid && !bypass && !replace && count < limit;
  assign lost         = in_valid && !bypass && !replace && !push;

  // ==========================================================================
  // Storage and pointers
  // ==========================================================================

  // Each entry has its own clock gate in place of an enable multiplexer on
  // every bit.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_load;
    logic [WIDTH-1:0] entry_data;

    assign entry_load = (push && write_pointer == POINTER_BITS'(entry))
                        || (replace && tail_pointer == POINTER_BITS'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign storage[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      tail_mark     <= 1'b0;
    end else begin
      if (take_stored)
        read_pointer <= read_pointer + POINTER_BITS'(1);
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
        tail_mark     <= in_mark;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(take_stored);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      overflow  <= 1'b0;
    end else begin
      overflow <= lost;
      if (out_free) begin
        out_valid <= take_stored || bypass;
        if (take_stored)
          out_data <= storage[read_pointer];
        else if (bypass)
          out_data <= in_data;
      end
    end
  end

  assign idle = !out_valid && count == '0;

endmodule

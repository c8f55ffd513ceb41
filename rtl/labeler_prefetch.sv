// ============================================================================
// labeler_prefetch.sv : previous-line run fetch from the run buffer
// ============================================================================
module labeler_prefetch
  import labeler_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // ---- Line control --------------------------------------------------------------
  input  logic                  line_start,
  input  logic [8:0]            line_runs,
  input  logic [8:0]            line_base,
  input  logic                  flush,

  // ---- Run buffer port A ---------------------------------------------------------
  output logic                  read_enable,
  output logic [8:0]            read_addr,
  input  logic [31:0]           read_data,
  output logic [31:0]           captured,

  // ---- Side read, granted ahead of a prefetch that is not short --------------------
  input  logic                  side_request,
  input  logic [8:0]            side_addr,
  output logic                  side_grant,

  // ---- Late retire read, granted ahead of a prefetch that is not short -------------
  input  logic                  late_request,
  input  logic [8:0]            late_addr,
  output logic                  late_grant,

  // ---- Queue head and the run behind it ------------------------------------------
  output logic                  head_valid,
  output run_entry_t            head,
  output logic                  head_final,
  output logic                  next_valid,
  output logic [X_BITS-1:0]     next_start,
  output logic                  all_taken,
  output logic [8:0]            taken_count,
  output logic [8:0]            run_count,
  input  logic                  pop,

  output logic                  idle
);

  localparam int PTR_BITS = $clog2(DEPTH);

  run_entry_t          entries [DEPTH];
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   store_index;
  logic [8:0]          fetch_index;
  logic [8:0]          taken;
  logic [8:0]          runs;
  logic [8:0]          fetch_addr;
  logic                access_q;
  logic                flushed_q;
  logic                capture_q;
  logic                fetch;
  logic                fetch_wanted;
  logic                fetch_urgent;
  logic [PTR_BITS:0]   in_flight;
  logic                next_present;

  // ---- Fetch ---------------------------------------------------------------------
  // A side or late read waits while fewer than three runs are queued or on
  // their way, so that a burst of fold translations or late retires never
  // starves the matcher.
  assign in_flight    = {{PTR_BITS{1'b0}}, access_q} + {{PTR_BITS{1'b0}}, capture_q};
  assign fetch_wanted = !line_start
                     && fetch_index != runs
                     && count + in_flight < (PTR_BITS+1)'(DEPTH);
  assign fetch_urgent = fetch_wanted && count + in_flight < (PTR_BITS+1)'(3);
  assign side_grant   = side_request && !fetch_urgent;
  assign late_grant   = late_request && !fetch_urgent && !side_request;
  assign fetch        = fetch_wanted && !side_grant && !late_grant;
  assign read_enable  = fetch || side_grant || late_grant;
  assign read_addr    = side_grant ? side_addr : (late_grant ? late_addr : fetch_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_addr  <= '0;
      taken       <= '0;
      runs        <= '0;
      access_q    <= 1'b0;
      flushed_q   <= 1'b0;
      capture_q   <= 1'b0;
    end else begin
      // A flush drops the runs read in its cycle and the one before.
      access_q  <= fetch;
      flushed_q <= flush;
      capture_q <= access_q && !flush && !flushed_q;
      if (line_start) begin
        fetch_index <= '0;
        fetch_addr  <= line_base;
        taken       <= '0;
        runs        <= line_runs;
      end else if (flush) begin
        fetch_index <= runs;
        taken       <= runs;
      end else begin
        if (fetch) begin
          fetch_index <= fetch_index + 1'b1;
          fetch_addr  <= fetch_addr + 1'b1;
        end
        if (pop) begin
          taken <= taken + 1'b1;
        end
      end
    end
  end

  // ---- Queue ---------------------------------------------------------------------
  // Entry 0 is the head and entry 1 the run behind it, both plain registers.
  assign store_index = count - (PTR_BITS+1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      if (flush) begin
        count <= '0;
      end else begin
        count <= count + (PTR_BITS+1)'(capture_q) - (PTR_BITS+1)'(pop);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_store;
    logic entry_shift;

    assign entry_store = capture_q && store_index == (PTR_BITS+1)'(i);
    assign entry_shift = pop && i < DEPTH - 1;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_store || entry_shift),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    run_entry_t entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (entry_store) begin
        entry <= captured;
      end else begin
        entry <= entries[(i + 1) % DEPTH];
      end
    end

    assign entries[i] = entry;
  end

  // ---- Head view -------------------------------------------------------------------
  assign next_present = count > 1;
  assign head_valid   = count != 0;
  assign head         = entries[0];
  assign head_final   = taken + 1'b1 == runs;
  assign next_valid   = next_present;
  assign next_start   = entries[1].run_start;
  assign all_taken    = taken == runs;
  assign taken_count  = taken;
  assign run_count    = runs;
  assign idle         = count == 0 && !access_q && !capture_q;

endmodule

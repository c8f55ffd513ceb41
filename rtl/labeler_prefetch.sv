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

  // ---- Labels of absorbed regions, object level -----------------------------------
  input  logic                  captured_stale,
  input  logic                  relabel_valid,
  input  logic [LABEL_BITS-1:0] relabel_from,
  input  logic [LABEL_BITS-1:0] relabel_to,
  input  logic                  relabel_stale,
  output logic                  probe_request,
  output logic [LABEL_BITS-1:0] probe_label,
  input  logic                  probe_take,

  // ---- Run-buffer entry rewritten on port B in this cycle ---------------------------
  input  logic                  rewrite_busy,
  input  logic [8:0]            rewrite_addr,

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
  logic [DEPTH-1:0]    stale;
  logic [DEPTH-1:0]    asked;
  logic [DEPTH-1:0]    wanted;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS:0]   store_index;
  logic [8:0]          fetch_index;
  logic [8:0]          taken;
  logic                final_q;
  logic                done_q;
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
  // Side and late reads wait while port B rewrites an entry of the line,
  // which they could read. An address compare here would lie on the path
  // into the run buffer's A_MEN (1.4 ns short on a trial layout).
  assign side_grant   = side_request && !fetch_urgent && !rewrite_busy;
  assign late_grant   = late_request && !fetch_urgent && !side_request && !rewrite_busy;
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
      final_q     <= 1'b0;
      done_q      <= 1'b1;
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
        final_q     <= line_runs == 9'd1;
        done_q      <= line_runs == 9'd0;
      end else if (flush) begin
        fetch_index <= runs;
        taken       <= runs;
        final_q     <= 1'b0;
        done_q      <= 1'b1;
      end else begin
        if (fetch) begin
          fetch_index <= fetch_index + 1'b1;
          fetch_addr  <= fetch_addr + 1'b1;
        end
        if (pop) begin
          taken   <= taken + 1'b1;
          final_q <= taken + 9'd2 == runs;
          done_q  <= final_q;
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

  // Each entry takes every relabel on its way in: the root that a merge
  // gives its label, or the alias that a probe of its stale label returns.
  // A stale entry asks for one probe, and all entries of that label wait
  // for its answer. The label compares are made on every candidate source
  // before the late pop selects one.
  logic [DEPTH-1:0] names_relabel;
  logic [DEPTH-1:0] names_probe;
  logic             captured_relabel;
  logic             captured_probe;

  assign captured_relabel = captured[30] && captured[29:22] == relabel_from;
  assign captured_probe   = captured_stale && captured[30] && captured[29:22] == probe_label;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic       entry_store;
    logic       entry_shift;
    logic       entry_relabel;
    logic       entry_ask;
    run_entry_t source;
    logic       source_stale;
    logic       source_asked;

    assign entry_store = capture_q && store_index == (PTR_BITS+1)'(i);
    assign entry_shift = pop && i < DEPTH - 1;

    always_comb begin
      if (entry_store) begin
        source        = captured;
        source_stale  = captured_stale && captured[30];
        source_asked  = 1'b0;
        entry_relabel = captured_relabel;
        entry_ask     = captured_probe;
      end else if (entry_shift) begin
        source        = entries[(i + 1) % DEPTH];
        source_stale  = stale[(i + 1) % DEPTH];
        source_asked  = asked[(i + 1) % DEPTH];
        entry_relabel = names_relabel[(i + 1) % DEPTH];
        entry_ask     = names_probe[(i + 1) % DEPTH];
      end else begin
        source        = entries[i];
        source_stale  = stale[i];
        source_asked  = asked[i];
        entry_relabel = names_relabel[i];
        entry_ask     = names_probe[i];
      end
      entry_relabel = entry_relabel && relabel_valid;
      entry_ask     = entry_ask && probe_take;
    end

    // The gate opens on every cycle that could change the entry, and the
    // entry holds its value when nothing does, so the late pop drives only
    // the data select and not the gate enable.
    logic entry_open;

    assign entry_open = capture_q || relabel_valid || probe_take || (head_valid && i < DEPTH - 1);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_open),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    run_entry_t entry;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry    <= '0;
        stale[i] <= 1'b0;
        asked[i] <= 1'b0;
      end else begin
        entry    <= source;
        stale[i] <= source_stale;
        asked[i] <= source_asked || entry_ask;
        if (entry_relabel) begin
          entry.label <= relabel_to;
          stale[i]    <= relabel_stale;
          asked[i]    <= 1'b0;
        end
      end
    end

    assign entries[i]       = entry;
    assign names_relabel[i] = entry.labeled && entry.label == relabel_from;
    assign names_probe[i]   = stale[i] && entry.label == probe_label;
    assign wanted[i]        = (PTR_BITS+1)'(i) < count && stale[i] && !asked[i];
  end

  // ---- Probe of the first stale label ----------------------------------------------
  always_comb begin
    probe_request = 1'b0;
    probe_label   = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (wanted[i]) begin
        probe_request = 1'b1;
        probe_label   = entries[i].label;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!(fetch && rewrite_busy && fetch_addr == rewrite_addr));
  end

  // ---- Head view -------------------------------------------------------------------
  assign next_present = count > 1;
  assign head_valid   = count != 0;
  assign head         = entries[0];
  // The last-run and all-taken flags are kept as registers, off the
  // matcher's decision path.
  assign head_final   = final_q;
  assign next_valid   = next_present;
  assign next_start   = entries[1].run_start;
  assign all_taken    = done_q;
  assign taken_count  = taken;
  assign run_count    = runs;
  assign idle         = count == 0 && !access_q && !capture_q;

endmodule

// ============================================================================
// labeler_free_map.sv : free label stack and given-up label lists
// ============================================================================
module labeler_free_map
  import labeler_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---- Line start release ----------------------------------------------------------
  // A line start must find no link read in flight, and the core grants none
  // while a line start waits, so the splice always links the list to a
  // settled top.
  output logic                  idle,
  input  logic                  release_lines,
  input  logic                  release_parity,
  input  logic                  release_hold,
  output logic [1:0]            merged,
  output logic                  splice_valid,
  output logic [LABEL_BITS-1:0] splice_label,
  output logic [LINK_BITS-1:0]  splice_link,

  // ---- Labels given up by a close or a merge ---------------------------------------
  input  logic                  give_up,
  input  logic [LABEL_BITS-1:0] give_up_label,
  input  logic                  give_up_parity,
  input  logic                  give_up_merge,
  input  logic                  give_up_recycle,
  output logic [LINK_BITS-1:0]  give_up_link,
  input  logic                  recycle_pending,

  // ---- Link read of the stack top on node table port A ---------------------------
  output logic                  fetch_request,
  output logic [LABEL_BITS-1:0] fetch_label,
  input  logic                  fetch_grant,
  input  logic [LINK_BITS-1:0]  fetch_link,

  // ---- Spare labels for the next NEW ---------------------------------------------
  output logic                  spare_valid,
  output logic [LABEL_BITS-1:0] spare_label,
  input  logic                  spare_take,
  output logic                  exhausted
);

  localparam int SPARES = 4;

  // ==========================================================================
  // Free labels
  // ==========================================================================
  // Labels never used since reset come from a counter. A label given up on
  // line M joins the list of M's parity, linked through the link field of its
  // own record, and the whole list is pushed onto the free stack at the start
  // of line M + 2 with one write. A child level's close joins the other list,
  // which the start of line M + 1 pushes. The stack is popped by reading the link of
  // its top, and the link that arrives addresses the next read at once, so it
  // yields a label every second cycle, the densest rate of NEW runs.
  logic [LABEL_BITS:0]   fresh_next;
  logic                  fresh_left;
  logic                  stack_valid;
  logic [LABEL_BITS-1:0] stack_top;
  logic [1:0]            list_valid;
  logic [1:0]            list_merged;
  logic [LABEL_BITS-1:0] list_head [2];
  logic [LABEL_BITS-1:0] list_tail [2];
  logic                  fetch_access;
  logic                  fetch_capture;
  logic                  fetch_busy;
  logic                  top_ready;
  logic                  settle_q;
  logic                  refill;
  logic                  take_fresh;
  logic                  take_stack;
  logic                  take_recycle;
  logic                  push_recycle;
  logic [LABEL_BITS-1:0] spares [SPARES];
  logic                  spare_read;
  logic [2:0]            spare_count;
  logic                  spare_write;
  logic [LABEL_BITS-1:0] spare_in;
  logic [2:0]            spare_slot;

  assign fresh_left = !fresh_next[LABEL_BITS];
  assign fetch_busy = fetch_access || fetch_capture;
  assign idle       = !fetch_busy;

  // ---- Line start ------------------------------------------------------------------
  // The list's last label is linked to the old top, unless the stack was empty,
  // in which case its own end mark already closes the stack. A held list is
  // appended instead to the list of the line before, whose last label is
  // then linked to it, and is released with that list a line later.
  logic                  join_valid;
  logic                  join_write;

  assign join_valid   = release_lines && release_hold && list_valid[release_parity];
  assign join_write   = join_valid && list_valid[!release_parity];
  assign splice_valid = (release_lines && !release_hold && list_valid[release_parity] && stack_valid)
                     || join_write;
  assign splice_label = join_write ? list_tail[!release_parity] : list_tail[release_parity];
  assign splice_link  = join_write ? {1'b0, list_head[release_parity]} : {1'b0, stack_top};

  // ---- Give-up ---------------------------------------------------------------------
  // A list is marked while it holds a label given up by a merge, the only
  // kind of label that an older run-buffer entry can still name. A child
  // region that a late retire closes after the next line has started is free
  // at once, since its line start has passed. Its label goes straight to the
  // spares when they have room, and onto the stack otherwise. The core
  // grants no link read while such a close is on its way, and exhaustion
  // waits for the late retires, which may still free labels.
  assign take_recycle = give_up && give_up_recycle && refill && !take_fresh && !take_stack;
  assign push_recycle = give_up && give_up_recycle && !take_recycle;
  assign give_up_link = give_up_recycle ? {!stack_valid, stack_top}
                                        : {!list_valid[give_up_parity], list_head[give_up_parity]};
  assign merged       = list_merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid   <= '0;
      list_merged  <= '0;
      list_head[0] <= '0;
      list_head[1] <= '0;
      list_tail[0] <= '0;
      list_tail[1] <= '0;
    end else begin
      if (release_lines) begin
        list_valid[release_parity]  <= 1'b0;
        list_merged[release_parity] <= 1'b0;
      end
      if (join_valid) begin
        list_valid[!release_parity]  <= 1'b1;
        list_merged[!release_parity] <= list_merged[!release_parity] || list_merged[release_parity];
        list_tail[!release_parity]  <= list_tail[release_parity];
        if (!list_valid[!release_parity]) begin
          list_head[!release_parity] <= list_head[release_parity];
        end
      end
      if (give_up && !give_up_recycle) begin
        list_valid[give_up_parity] <= 1'b1;
        if (give_up_merge) begin
          list_merged[give_up_parity] <= 1'b1;
        end
        list_head[give_up_parity]  <= give_up_label;
        if (!list_valid[give_up_parity]) begin
          list_tail[give_up_parity] <= give_up_label;
        end
      end
    end
  end

  // ---- Stack top and its link read -------------------------------------------------
  // No fetch in a release cycle or the one after it, because the splice write
  // may still be on its way to the label that becomes the top.
  assign refill        = spare_count != 3'(SPARES);
  assign take_fresh    = refill && fresh_left;
  assign top_ready     = fetch_capture ? !fetch_link[LINK_BITS-1] : stack_valid && !fetch_busy;
  assign fetch_request = refill && !fresh_left && top_ready && !release_lines && !settle_q;
  assign fetch_label   = fetch_capture ? fetch_link[LABEL_BITS-1:0] : stack_top;
  assign take_stack    = fetch_request && fetch_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_next    <= '0;
      stack_valid   <= 1'b0;
      stack_top     <= '0;
      fetch_access  <= 1'b0;
      fetch_capture <= 1'b0;
      settle_q      <= 1'b0;
    end else begin
      settle_q      <= release_lines;
      fetch_access  <= take_stack;
      fetch_capture <= fetch_access;
      if (take_fresh) begin
        fresh_next <= fresh_next + 1'b1;
      end
      if (fetch_capture) begin
        stack_valid <= !fetch_link[LINK_BITS-1];
        stack_top   <= fetch_link[LABEL_BITS-1:0];
      end
      if (release_lines && !release_hold && list_valid[release_parity]) begin
        stack_valid <= 1'b1;
        stack_top   <= list_head[release_parity];
      end
      if (push_recycle) begin
        stack_valid <= 1'b1;
        stack_top   <= give_up_label;
      end
    end
  end

  // ==========================================================================
  // Spare labels
  // ==========================================================================
  // Exhaustion is only claimed while no label can still arrive.
  assign spare_read  = spare_take && spare_count != 3'd0;
  assign spare_valid = spare_count != 3'd0;
  assign spare_label = spares[0];
  assign spare_write = take_fresh || take_stack || take_recycle;
  assign spare_in    = take_fresh ? fresh_next[LABEL_BITS-1:0] : (take_stack ? fetch_label : give_up_label);
  assign spare_slot  = spare_count - 3'(spare_read);
  assign exhausted   = spare_count == 3'd0 && !fresh_left && !stack_valid && !fetch_busy
                    && !release_lines && !settle_q && !recycle_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_count <= 3'd0;
      for (int i = 0; i < SPARES; i++) begin
        spares[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SPARES; i++) begin
        if (spare_write && spare_slot == 3'(i)) begin
          spares[i] <= spare_in;
        end else if (spare_read && i < SPARES - 1) begin
          spares[i] <= spares[(i + 1) % SPARES];
        end
      end
      spare_count <= spare_count + 3'(spare_write) - 3'(spare_read);
    end
  end

endmodule

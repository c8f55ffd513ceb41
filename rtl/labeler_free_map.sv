// ============================================================================
// labeler_free_map.sv : label states, free search and spare labels
// ============================================================================
module labeler_free_map
  import labeler_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---- Line start release ----------------------------------------------------------
  input  logic                  release_lines,
  input  logic                  release_parity,

  // ---- Labels given up by a close or a merge ---------------------------------------
  input  logic                  give_up,
  input  logic [LABEL_BITS-1:0] give_up_label,
  input  logic                  give_up_parity,

  // ---- Spare labels for the next NEW ---------------------------------------------
  output logic                  spare_valid,
  output logic [LABEL_BITS-1:0] spare_label,
  input  logic                  spare_take,
  output logic                  exhausted
);

  localparam int GROUPS     = 16;
  localparam int GROUP_SIZE = 16;

  // State per label in two vectors: 00 free, 01 in use, 1p given up on a line
  // of parity p.
  logic [LABELS-1:0]     given;
  logic [LABELS-1:0]     marked;
  logic [LABELS-1:0]     free;
  logic [LABELS-1:0]     write_hit;
  logic [LABELS-1:0]     released;
  logic [LABELS-1:0]     given_next;
  logic [LABELS-1:0]     marked_next;
  logic [15:0]           write_high;
  logic [15:0]           write_low;
  logic                  release_even;
  logic                  release_odd;
  logic                  write_any;
  logic [LABEL_BITS-1:0] write_label;
  logic [1:0]            write_state;
  logic [GROUPS-1:0]     group_found;
  logic [3:0]            group_index [GROUPS];
  logic                  pick_valid;
  logic [3:0]            pick_group;
  logic [LABEL_BITS-1:0] pick_label;
  logic                  reserve;
  logic                  changed_q;
  logic [LABEL_BITS-1:0] spares [2];
  logic                  spare_read;
  logic [1:0]            spare_count;

  // ---- Lowest set bit of 16 by halving ---------------------------------------------
  function automatic logic [3:0] lowest_index(logic [15:0] bits);
    logic [7:0] eight;
    logic [3:0] four;
    logic [1:0] two;
    lowest_index[3] = bits[7:0] == 8'd0;
    eight           = lowest_index[3] ? bits[15:8] : bits[7:0];
    lowest_index[2] = eight[3:0] == 4'd0;
    four            = lowest_index[2] ? eight[7:4] : eight[3:0];
    lowest_index[1] = four[1:0] == 2'd0;
    two             = lowest_index[1] ? four[3:2] : four[1:0];
    lowest_index[0] = !two[0];
  endfunction

  // ---- Lowest free label -----------------------------------------------------------
  assign free = ~(given | marked);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_found[g] = free[g * GROUP_SIZE +: GROUP_SIZE] != '0;
      group_index[g] = lowest_index(free[g * GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  assign pick_valid = group_found != '0;
  assign pick_group = lowest_index(group_found);
  assign pick_label = {pick_group, group_index[pick_group]};

  // A give-up and a reservation share one decoder, so the search waits for a
  // cycle without a give-up.
  assign reserve     = pick_valid && spare_count != 2'd2 && !release_lines && !give_up;
  assign write_any   = give_up || reserve;
  assign write_label = give_up ? give_up_label : pick_label;
  assign write_state = give_up ? {1'b1, give_up_parity} : 2'b01;

  // ---- Label states ----------------------------------------------------------------
  assign release_even = release_lines && !release_parity;
  assign release_odd  = release_lines && release_parity;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      write_high[k] = write_any && write_label[7:4] == 4'(k);
      write_low[k]  = write_label[3:0] == 4'(k);
    end
    for (int i = 0; i < LABELS; i++) begin
      write_hit[i]   = write_high[i / 16] && write_low[i % 16];
      released[i]    = given[i] && (marked[i] ? release_odd : release_even);
      given_next[i]  = !released[i] && (write_hit[i] ? write_state[1] : given[i]);
      marked_next[i] = !released[i] && (write_hit[i] ? write_state[0] : marked[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      given  <= '0;
      marked <= '0;
    end else begin
      given  <= given_next;
      marked <= marked_next;
    end
  end

  // ---- Spare labels ----------------------------------------------------------------
  // Exhaustion is only claimed from a search that saw no state change.
  assign spare_read  = spare_take && spare_count != 2'd0;
  assign spare_valid = spare_count != 2'd0;
  assign spare_label = spares[0];
  assign exhausted   = spare_count == 2'd0 && !pick_valid && !changed_q && !release_lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spares[0]   <= '0;
      spares[1]   <= '0;
      spare_count <= 2'd0;
      changed_q   <= 1'b1;
    end else begin
      changed_q <= release_lines;
      if (spare_read) begin
        spares[0] <= spares[1];
      end
      if (reserve) begin
        if (spare_count == 2'd0 || (spare_count == 2'd1 && spare_read)) begin
          spares[0] <= pick_label;
        end else begin
          spares[1] <= pick_label;
        end
      end
      spare_count <= spare_count + 2'(reserve) - 2'(spare_read);
    end
  end

endmodule

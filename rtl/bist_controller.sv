// ============================================================================
// bist_controller.sv : drain, March C- broadcast and datapath reset
// ============================================================================
module bist_controller
  import ccl_pkg::*;
  import labeler_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // ---- Requests from the register file ------------------------------------
  input  logic                                   start,
  input  logic                                   soft_reset,
  input  logic [4:0]                             inject,

  // ---- Drain --------------------------------------------------------------
  output logic                                   intake_stop,
  input  logic                                   intake_stopped,
  input  logic                                   datapath_idle,
  input  logic                                   datapath_in_reset,
  input  logic [LABEL_BITS:0]                    open_objects,

  // ---- Datapath reset -----------------------------------------------------
  output logic                                   datapath_hold,

  // ---- Broadcast per partition --------------------------------------------
  // Index 0 is u_defect, 1 u_object and 2 u_severe, as in BIST_FAIL.
  output logic [BIST_PARTITIONS-1:0]             bist_en,
  output logic [BIST_PARTITIONS-1:0][1:0]        bist_op,
  output logic [BIST_PARTITIONS-1:0]             bist_port,
  output logic [BIST_PARTITIONS-1:0][8:0]        bist_addr,
  output logic [BIST_PARTITIONS-1:0]             bist_data,
  output logic [BIST_PARTITIONS-1:0]             bist_clear,
  output logic [BIST_PARTITIONS-1:0][3:0]        bist_inject,
  input  logic [MACROS-1:0]                      bist_fail,

  // ---- Status -------------------------------------------------------------
  output logic                                   busy,
  output logic                                   done,
  output logic                                   pass,
  output logic                                   refused,
  output logic [MACROS-1:0]                      fail,
  output logic                                   done_pulse,
  output logic                                   refused_pulse,
  output logic                                   cnt_objects_lost
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    ENTER_OFF,
    ENTER_ON,
    MARCH,
    LEAVE_ON,
    LEAVE_OFF,
    SETTLE,
    COLLECT,
    RESET
  } state_t;

  localparam int HOLD_BITS    = 4;
  localparam int DRAIN_BITS   = 14;
  localparam int CONFIRM_BITS = 5;
  localparam int SETTLE_BITS  = 4;

  state_t                  state;
  logic                    gated_clk;
  logic                    gate_enable;
  logic                    awake;
  logic                    hold_start;
  logic [HOLD_BITS-1:0]    hold_count;
  logic [DRAIN_BITS-1:0]   drain_count;
  logic [CONFIRM_BITS-1:0] idle_count;
  logic [SETTLE_BITS-1:0]  settle_count;
  logic                    idle_sample;
  logic [MACROS-1:0]       fail_sample;
  logic [LABEL_BITS:0]     lost_pending;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Every register below runs on the gated clock. The pulses are part of
  // awake so that the edge which clears them still arrives.
  assign awake       = state != IDLE || datapath_hold || done_pulse || refused_pulse
                       || lost_pending != '0 || cnt_objects_lost;
  assign gate_enable = start || soft_reset || awake;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Datapath reset
  // ==========================================================================

  // A soft reset from ENTER_OFF to COLLECT is dropped: the macros are under
  // test, and the run ends with the same reset anyway.
  assign hold_start = state == COLLECT
                      || (soft_reset && (state == IDLE || state == DRAIN || state == RESET));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_hold <= 1'b0;
      hold_count    <= '0;
    end else if (hold_start) begin
      datapath_hold <= 1'b1;
      hold_count    <= HOLD_BITS'(SOFT_RESET_CYCLES - 1);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end else begin
      datapath_hold <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic       march_done;
  logic       march_port;
  logic [2:0] march_element;
  logic [8:0] march_address;
  logic       march_phase;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_sample <= 1'b0;
      fail_sample <= '0;
    end else begin
      idle_sample <= intake_stopped && datapath_idle && !datapath_in_reset;
      fail_sample <= bist_fail;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      drain_count   <= '0;
      idle_count    <= '0;
      settle_count  <= '0;
      done          <= 1'b0;
      pass          <= 1'b0;
      refused       <= 1'b0;
      fail          <= '0;
      done_pulse    <= 1'b0;
      refused_pulse <= 1'b0;
      intake_stop   <= 1'b0;
    end else begin
      done_pulse    <= 1'b0;
      refused_pulse <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state       <= DRAIN;
            intake_stop <= 1'b1;
            done        <= 1'b0;
            pass        <= 1'b0;
            refused     <= 1'b0;
            drain_count <= '0;
            idle_count  <= '0;
          end
        end

        // ---- Stop intake and wait for every unit to go idle ---------------
        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (!idle_sample)
            idle_count <= '0;
          else
            idle_count <= idle_count + 1'b1;
          if (idle_count == CONFIRM_BITS'(BIST_IDLE_CONFIRM)) begin
            state <= ENTER_OFF;
          end else if (drain_count == DRAIN_BITS'(BIST_DRAIN_TIMEOUT)) begin
            state         <= IDLE;
            intake_stop   <= 1'b0;
            refused       <= 1'b1;
            refused_pulse <= 1'b1;
          end
        end

        // ---- MEN low for a cycle on either side of BIST_EN ----------------
        ENTER_OFF: state <= ENTER_ON;
        ENTER_ON:  state <= MARCH;
        MARCH: begin
          if (march_done)
            state <= LEAVE_ON;
        end
        LEAVE_ON:  state <= LEAVE_OFF;
        LEAVE_OFF: begin
          state        <= SETTLE;
          settle_count <= '0;
        end

        // ---- Last compares reach the sticky bits --------------------------
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == SETTLE_BITS'(BIST_SETTLE_CYCLES - 1))
            state <= COLLECT;
        end
        COLLECT: begin
          state <= RESET;
          fail  <= fail_sample;
          pass  <= fail_sample == '0;
        end

        // ---- Datapath reset, then done ------------------------------------
        RESET: begin
          if (!datapath_hold) begin
            state       <= IDLE;
            intake_stop <= 1'b0;
            done        <= 1'b1;
            done_pulse  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // ==========================================================================
  // Objects lost to the run
  // ==========================================================================

  // The open object count is taken as the drain ends, when intake has stopped
  // and every unit is idle, and is paid out to BIST_OBJECTS_LOST one per
  // cycle. At most 256 cycles are needed, far fewer than the March takes.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending     <= '0;
      cnt_objects_lost <= 1'b0;
    end else begin
      cnt_objects_lost <= lost_pending != '0;
      if (state == DRAIN && idle_count == CONFIRM_BITS'(BIST_IDLE_CONFIRM))
        lost_pending <= open_objects;
      else if (lost_pending != '0)
        lost_pending <= lost_pending - 1'b1;
    end
  end

  // ==========================================================================
  // March C- address and element counters
  // ==========================================================================

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Port A first, then port B.
  logic descending;
  logic single_op;
  logic last_address;
  logic op_last;
  logic next_descending;

  assign descending      = march_element == 3'd3 || march_element == 3'd4;
  assign single_op       = march_element == 3'd0 || march_element == 3'd5;
  assign last_address    = descending ? march_address == '0 : march_address == 9'(BIST_ADDRESSES - 1);
  assign op_last         = single_op || march_phase;
  assign next_descending = march_element == 3'd2 || march_element == 3'd3;
  assign march_done      = state == MARCH && op_last && last_address && march_element == 3'd5 && march_port;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      march_port    <= 1'b0;
      march_element <= '0;
      march_address <= '0;
      march_phase   <= 1'b0;
    end else if (state != MARCH) begin
      march_port    <= 1'b0;
      march_element <= '0;
      march_address <= '0;
      march_phase   <= 1'b0;
    end else if (!op_last) begin
      march_phase <= 1'b1;
    end else begin
      march_phase <= 1'b0;
      if (!last_address) begin
        if (descending)
          march_address <= march_address - 1'b1;
        else
          march_address <= march_address + 1'b1;
      end else if (march_element == 3'd5) begin
        march_element <= '0;
        march_address <= '0;
        march_port    <= 1'b1;
      end else begin
        march_element <= march_element + 1'b1;
        march_address <= next_descending ? 9'(BIST_ADDRESSES - 1) : '0;
      end
    end
  end

  // ==========================================================================
  // Broadcast register stage
  // ==========================================================================

  logic                                  command_en;
  logic [1:0]                            command_op;
  logic                                  command_data;
  logic [MACROS-1:0]                     inject_mask;

  assign command_en = state == ENTER_ON || state == MARCH || state == LEAVE_ON;

  always_comb begin
    command_op   = BIST_IDLE;
    command_data = 1'b0;
    if (state == MARCH) begin
      if (march_element == 3'd0)
        command_op = BIST_WRITE;
      else if (march_element == 3'd5)
        command_op = BIST_READ;
      else if (march_phase)
        command_op = BIST_WRITE;
      else
        command_op = BIST_READ;
      if (march_element == 3'd1 || march_element == 3'd3)
        command_data = march_phase;
      else if (march_element == 3'd2 || march_element == 3'd4)
        command_data = !march_phase;
    end
  end

  always_comb begin
    inject_mask = '0;
    if (inject[4] && 32'(inject[3:0]) < MACROS)
      inject_mask[inject[3:0]] = 1'b1;
  end

  // One register per partition, kept apart so that each can sit by its band.
  for (genvar partition = 0; partition < BIST_PARTITIONS; partition++) begin : g_broadcast
    (* keep *) logic       en_q;
    (* keep *) logic [1:0] op_q;
    (* keep *) logic       port_q;
    (* keep *) logic [8:0] addr_q;
    (* keep *) logic       data_q;
    (* keep *) logic       clear_q;
    (* keep *) logic [3:0] inject_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        en_q     <= 1'b0;
        op_q     <= BIST_IDLE;
        port_q   <= 1'b0;
        addr_q   <= '0;
        data_q   <= 1'b0;
        clear_q  <= 1'b0;
        inject_q <= '0;
      end else begin
        en_q     <= command_en;
        op_q     <= command_op;
        port_q   <= march_port;
        addr_q   <= march_address;
        data_q   <= command_data;
        clear_q  <= state == ENTER_OFF;
        inject_q <= command_en ? inject_mask[partition*BIST_PARTITION_MACROS +: BIST_PARTITION_MACROS] : '0;
      end
    end

    assign bist_en[partition]     = en_q;
    assign bist_op[partition]     = op_q;
    assign bist_port[partition]   = port_q;
    assign bist_addr[partition]   = addr_q;
    assign bist_data[partition]   = data_q;
    assign bist_clear[partition]  = clear_q;
    assign bist_inject[partition] = inject_q;
  end

endmodule

// ============================================================================
// register_file.sv : SPI registers, counters and interrupt
// ============================================================================
module register_file
  import ccl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // ---- Register bus -------------------------------------------------------
  input  logic                                      bus_write,
  input  logic [6:0]                                bus_address,
  input  logic [15:0]                               bus_write_data,
  output logic [15:0]                               bus_read_data,

  // ---- Control ------------------------------------------------------------
  output logic                                      cam_enable,
  output logic                                      soft_reset,
  output logic                                      bist_start,
  output logic [4:0]                                bist_inject,
  output logic [8:0]                                threshold_object,
  output logic [8:0]                                threshold_defect,
  output logic [8:0]                                threshold_severe,
  output logic [RULE_COUNT-1:0]                     reject_mask,
  output logic [RULE_COUNT-1:0][1:0]                rule_kind,
  output logic [RULE_COUNT-1:0][7:0]                rule_value,

  // ---- Status -------------------------------------------------------------
  input  logic                                      datapath_in_reset,
  input  logic                                      camera_active,
  input  logic                                      bist_busy,
  input  logic                                      bist_done,
  input  logic                                      bist_pass,
  input  logic                                      bist_refused,
  input  logic [MACROS-1:0]                         bist_fail,
  input  logic                                      bist_done_pulse,
  input  logic                                      bist_refused_pulse,

  // ---- Counter increments and interrupt -----------------------------------
  input  logic [COUNTERS-1:0][COUNTER_ADD_BITS-1:0] counter_add,
  output logic                                      irq
);

  logic                                  write_control;
  logic                                  write_irq_status;
  logic                                  write_counter;
  logic [6:0]                            counter_offset;
  logic [IRQ_SOURCES-1:0]                irq_status;
  logic [IRQ_SOURCES-1:0]                irq_enable;
  logic [IRQ_SOURCES-1:0]                irq_set;
  logic [COUNTERS-1:0][COUNTER_BITS-1:0] counter;

  assign write_control    = bus_write && bus_address == REG_CONTROL;
  assign write_irq_status = bus_write && bus_address == REG_IRQ_STATUS;
  assign counter_offset   = bus_address - REG_COUNTER_BASE;
  assign write_counter    = bus_write && bus_address >= REG_COUNTER_BASE
                            && counter_offset < 7'(COUNTERS);

  // ==========================================================================
  // Control and configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_enable       <= 1'b0;
      soft_reset       <= 1'b0;
      bist_start       <= 1'b0;
      bist_inject      <= '0;
      irq_enable       <= '0;
      threshold_object <= '0;
      threshold_defect <= '0;
      threshold_severe <= '0;
      reject_mask      <= '0;
    end else begin
      soft_reset <= write_control & bus_write_data[1];
      bist_start <= write_control & bus_write_data[2];
      if (write_control)
        cam_enable <= bus_write_data[0];
      if (bus_write) begin
        case (bus_address)
          REG_IRQ_ENABLE:    irq_enable       <= bus_write_data[IRQ_SOURCES-1:0];
          REG_BIST_INJECT:   bist_inject      <= bus_write_data[4:0];
          REG_THRESH_OBJECT: threshold_object <= bus_write_data[8:0];
          REG_THRESH_DEFECT: threshold_defect <= bus_write_data[8:0];
          REG_THRESH_SEVERE: threshold_severe <= bus_write_data[8:0];
          REG_REJECT_MASK:   reject_mask      <= bus_write_data[RULE_COUNT-1:0];
          default:           ;
        endcase
      end
    end
  end

  // ---- Rules --------------------------------------------------------------
  for (genvar rule = 0; rule < RULE_COUNT; rule++) begin : g_rule
    logic write_rule;

    assign write_rule = bus_write && bus_address == REG_RULE_BASE + 7'(rule);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rule_kind[rule]  <= '0;
        rule_value[rule] <= '0;
      end else if (write_rule) begin
        rule_kind[rule]  <= bus_write_data[15:14];
        rule_value[rule] <= bus_write_data[7:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A clear and k increments in one cycle leave k.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic                    clear;
    logic [COUNTER_BITS-1:0] base;
    logic [COUNTER_BITS:0]   sum;

    assign clear = write_counter && counter_offset == 7'(index);
    assign base  = clear ? '0 : counter[index];
    assign sum   = {1'b0, base} + (COUNTER_BITS + 1)'(counter_add[index]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        counter[index] <= '0;
      else if (sum[COUNTER_BITS])
        counter[index] <= '1;
      else
        counter[index] <= sum[COUNTER_BITS-1:0];
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  assign irq_set[IRQ_EVENT_DROPPED]   = counter_add[CNT_EVENTS_DROPPED] != '0;
  assign irq_set[IRQ_RUN_DROPPED]     = counter_add[CNT_RUNS_DROPPED] != '0;
  assign irq_set[IRQ_LABEL_EXHAUSTED] = counter_add[CNT_LABELS_EXHAUSTED] != '0;
  assign irq_set[IRQ_QUEUE_FULL]      = counter_add[CNT_QUEUE_FULL] != '0;
  assign irq_set[IRQ_SATURATED]       = counter_add[CNT_SATURATED] != '0;
  assign irq_set[IRQ_LINE_CUT]        = counter_add[CNT_LINES_CUT] != '0;
  assign irq_set[IRQ_CHILD_DROPPED]   = counter_add[CNT_CHILDREN_DROPPED] != '0;
  assign irq_set[IRQ_BIST_DONE]       = bist_done_pulse;
  assign irq_set[IRQ_BIST_REFUSED]    = bist_refused_pulse;

  // A source that fires in the cycle of a write-one-to-clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      if (write_irq_status)
        irq_status <= (irq_status & ~bus_write_data[IRQ_SOURCES-1:0]) | irq_set;
      else
        irq_status <= irq_status | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  always_comb begin
    bus_read_data = '0;
    case (bus_address)
      REG_ID:            bus_read_data = CHIP_ID;
      REG_CONTROL:       bus_read_data[0] = cam_enable;
      REG_STATUS:        bus_read_data[5:0] = {camera_active, bist_refused, bist_pass,
                                               bist_done, bist_busy, datapath_in_reset};
      REG_IRQ_STATUS:    bus_read_data[IRQ_SOURCES-1:0] = irq_status;
      REG_IRQ_ENABLE:    bus_read_data[IRQ_SOURCES-1:0] = irq_enable;
      REG_BIST_FAIL:     bus_read_data[MACROS-1:0] = bist_fail;
      REG_BIST_INJECT:   bus_read_data[4:0] = bist_inject;
      REG_THRESH_OBJECT: bus_read_data[8:0] = threshold_object;
      REG_THRESH_DEFECT: bus_read_data[8:0] = threshold_defect;
      REG_THRESH_SEVERE: bus_read_data[8:0] = threshold_severe;
      REG_REJECT_MASK:   bus_read_data[RULE_COUNT-1:0] = reject_mask;
      default:           ;
    endcase
    for (int rule = 0; rule < RULE_COUNT; rule++) begin
      if (bus_address == REG_RULE_BASE + 7'(rule)) begin
        bus_read_data[15:14] = rule_kind[rule];
        bus_read_data[7:0]   = rule_value[rule];
      end
    end
    if (bus_address >= REG_COUNTER_BASE && counter_offset < 7'(COUNTERS))
      bus_read_data = counter[counter_offset[3:0]];
  end

endmodule

// ============================================================================
// control_tb.sv : unit testbench of SPI, registers and BIST control
// ============================================================================

module control_tb;

  import ccl_pkg::*;
  import labeler_pkg::*;

  localparam real CLK_HALF_NS = 4.348;
  localparam real SCK_HALF_NS = 40.0;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        sck = 1'b0;
  logic        rst_n;
  logic        pin_reset_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        csn = 1'b1;
  logic        mosi = 1'b0;
  logic        miso;

  logic        bus_write;
  logic [6:0]  bus_address;
  logic [15:0] bus_write_data;
  logic [15:0] bus_read_data;

  logic                                      cam_enable;
  logic                                      soft_reset;
  logic                                      bist_start;
  logic [4:0]                                bist_inject_select;
  logic [8:0]                                threshold_object;
  logic [8:0]                                threshold_defect;
  logic [8:0]                                threshold_severe;
  logic [RULE_COUNT-1:0]                     reject_mask;
  logic [RULE_COUNT-1:0][1:0]                rule_kind;
  logic [RULE_COUNT-1:0][7:0]                rule_value;
  logic [COUNTERS-1:0][COUNTER_ADD_BITS-1:0] counter_add;
  logic [COUNTERS-1:0][COUNTER_ADD_BITS-1:0] bench_add = '0;
  logic                                      irq;

  logic                             intake_stop;
  logic                             intake_stopped = 1'b1;
  logic                             datapath_idle = 1'b1;
  logic                             datapath_hold;
  logic [BIST_PARTITIONS-1:0]       bist_en;
  logic [BIST_PARTITIONS-1:0][1:0]  bist_op;
  logic [BIST_PARTITIONS-1:0]       bist_port;
  logic [BIST_PARTITIONS-1:0][8:0]  bist_addr;
  logic [BIST_PARTITIONS-1:0]       bist_data;
  logic [BIST_PARTITIONS-1:0]       bist_clear;
  logic [BIST_PARTITIONS-1:0][3:0]  bist_inject;
  logic [MACROS-1:0]                bist_fail;
  logic                             bist_busy;
  logic                             bist_done;
  logic                             bist_pass;
  logic                             bist_refused;
  logic [MACROS-1:0]                bist_fail_result;
  logic                             bist_done_pulse;
  logic                             bist_refused_pulse;
  logic [LABEL_BITS:0]              open_objects = '0;
  logic                             cnt_objects_lost;

  always #(CLK_HALF_NS) clk = ~clk;

  // CLK-domain reset as the chip's reset synchronizer gives it
  logic reset_stage;
  always_ff @(posedge clk or negedge pin_reset_n) begin
    if (!pin_reset_n) begin
      reset_stage <= 1'b0;
      rst_n       <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
      rst_n       <= reset_stage;
    end
  end

  spi_port u_spi_port (
    .sck            (sck),
    .pin_reset_n    (pin_reset_n),
    .test_mode      (test_mode),
    .csn            (csn),
    .mosi           (mosi),
    .miso           (miso),
    .clk            (clk),
    .rst_n          (rst_n),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  always_comb begin
    counter_add                        = bench_add;
    counter_add[CNT_BIST_OBJECTS_LOST] = bench_add[CNT_BIST_OBJECTS_LOST]
                                         + COUNTER_ADD_BITS'(cnt_objects_lost);
  end

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (rst_n),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_read_data      (bus_read_data),
    .cam_enable         (cam_enable),
    .soft_reset         (soft_reset),
    .bist_start         (bist_start),
    .bist_inject        (bist_inject_select),
    .threshold_object   (threshold_object),
    .threshold_defect   (threshold_defect),
    .threshold_severe   (threshold_severe),
    .reject_mask        (reject_mask),
    .rule_kind          (rule_kind),
    .rule_value         (rule_value),
    .datapath_in_reset  (datapath_hold),
    .camera_active      (cam_enable),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_refused       (bist_refused),
    .bist_fail          (bist_fail_result),
    .bist_done_pulse    (bist_done_pulse),
    .bist_refused_pulse (bist_refused_pulse),
    .counter_add        (counter_add),
    .irq                (irq)
  );

  bist_controller u_bist_controller (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .start             (bist_start),
    .soft_reset        (soft_reset),
    .inject            (bist_inject_select),
    .intake_stop       (intake_stop),
    .intake_stopped    (intake_stopped),
    .datapath_idle     (datapath_idle),
    .datapath_in_reset (datapath_hold),
    .open_objects      (open_objects),
    .datapath_hold     (datapath_hold),
    .bist_en           (bist_en),
    .bist_op           (bist_op),
    .bist_port         (bist_port),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_inject       (bist_inject),
    .bist_fail         (bist_fail),
    .busy              (bist_busy),
    .done              (bist_done),
    .pass              (bist_pass),
    .refused           (bist_refused),
    .fail              (bist_fail_result),
    .done_pulse        (bist_done_pulse),
    .refused_pulse     (bist_refused_pulse),
    .cnt_objects_lost  (cnt_objects_lost)
  );

  // Datapath and PCLK reset synchronizers, wired as in the chip
  logic datapath_reset_n;
  logic pclk_reset_n;
  logic datapath_rst_n;
  logic pclk_rst_n;

  assign datapath_reset_n = pin_reset_n & ~datapath_hold;
  assign pclk_reset_n     = pin_reset_n & cam_enable;

  reset_sync u_datapath_reset (
    .clk            (clk),
    .reset_n        (datapath_reset_n),
    .test_mode      (test_mode),
    .test_reset_n   (pin_reset_n),
    .synced_reset_n (datapath_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk            (clk),
    .reset_n        (pclk_reset_n),
    .test_mode      (test_mode),
    .test_reset_n   (pin_reset_n),
    .synced_reset_n (pclk_rst_n)
  );

  // ==========================================================================
  // Collar stand-ins: one register stage, one bit per word, sticky fail
  // ==========================================================================

  // The memory holds one bit per word because March C- writes whole-word
  // patterns. stuck_macro forces one word of one macro to read 1.
  int   stuck_macro = -1;
  int   stuck_address = 0;
  int   writes [BIST_PARTITIONS][2];
  int   reads  [BIST_PARTITIONS][2];

  for (genvar partition = 0; partition < BIST_PARTITIONS; partition++) begin : g_collar
    logic       en_q;
    logic [1:0] op_q;
    logic       port_q;
    logic [8:0] addr_q;
    logic       data_q;
    logic [3:0] inject_q;
    logic [3:0] fail_q;
    logic [BIST_ADDRESSES-1:0] memory [BIST_PARTITION_MACROS];

    always_ff @(posedge clk) begin
      en_q     <= bist_en[partition];
      op_q     <= bist_op[partition];
      port_q   <= bist_port[partition];
      addr_q   <= bist_addr[partition];
      data_q   <= bist_data[partition];
      inject_q <= bist_inject[partition];
      if (bist_clear[partition])
        fail_q <= '0;
      if (en_q && op_q == BIST_WRITE)
        writes[partition][port_q] <= writes[partition][port_q] + 1;
      if (en_q && op_q == BIST_READ)
        reads[partition][port_q] <= reads[partition][port_q] + 1;
      for (int macro = 0; macro < BIST_PARTITION_MACROS; macro++) begin
        if (macro == 0 || !addr_q[8]) begin
          if (en_q && op_q == BIST_WRITE)
            memory[macro][addr_q] <= data_q;
          if (en_q && op_q == BIST_READ) begin
            logic stored;
            stored = memory[macro][addr_q];
            if (partition * BIST_PARTITION_MACROS + macro == stuck_macro && int'(addr_q) == stuck_address)
              stored = 1'b1;
            if (stored != (data_q ^ inject_q[macro]))
              fail_q[macro] <= 1'b1;
          end
        end
      end
    end

    assign bist_fail[partition*BIST_PARTITION_MACROS +: BIST_PARTITION_MACROS] = fail_q;
  end

  // ==========================================================================
  // Checks and bookkeeping
  // ==========================================================================

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL: %s", what);
    end
  endtask

  // MEN is low in the cycle of every BIST_EN change and in the cycle before
  logic [BIST_PARTITIONS-1:0]      en_previous = '0;
  logic [BIST_PARTITIONS-1:0][1:0] op_previous = '0;
  always_ff @(posedge clk) begin
    for (int partition = 0; partition < BIST_PARTITIONS; partition++) begin
      if (bist_en[partition] != en_previous[partition])
        check(bist_op[partition] == BIST_IDLE && op_previous[partition] == BIST_IDLE,
              $sformatf("partition %0d: access next to a BIST_EN change", partition));
      if (!bist_en[partition])
        check(bist_op[partition] == BIST_IDLE, $sformatf("partition %0d: access with BIST_EN low", partition));
    end
    en_previous <= bist_en;
    op_previous <= bist_op;
  end

  // Broadcast copies agree
  always_ff @(posedge clk) begin
    for (int partition = 1; partition < BIST_PARTITIONS; partition++)
      check(bist_en[partition] == bist_en[0] && bist_op[partition] == bist_op[0]
            && bist_addr[partition] == bist_addr[0] && bist_data[partition] == bist_data[0],
            "broadcast copies differ");
  end

  int hold_cycles = 0;
  always_ff @(posedge clk)
    if (datapath_hold)
      hold_cycles <= hold_cycles + 1;

  int datapath_reset_cycles = 0;
  always_ff @(posedge clk)
    if (!datapath_rst_n)
      datapath_reset_cycles <= datapath_reset_cycles + 1;

  // In test mode no synchronizer stage may be reset by the soft reset or CAM_EN
  int stages_cleared = 0;
  always_ff @(posedge clk)
    if (test_mode && pin_reset_n
        && !(u_datapath_reset.stage_first && u_datapath_reset.stage_last
             && u_pclk_reset.stage_first && u_pclk_reset.stage_last))
      stages_cleared <= stages_cleared + 1;

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================

  logic [7:0] last_turnaround;

  task automatic spi_frame(input logic [31:0] frame_out, input int bits, output logic [31:0] frame_in);
    frame_in = '0;
    csn = 1'b0;
    check(miso == 1'b0, "MISO not low at CSN fall");
    for (int index = 0; index < bits; index++) begin
      mosi = frame_out[31 - index];
      #(SCK_HALF_NS);
      sck = 1'b1;
      frame_in[31 - index] = miso;
      #(SCK_HALF_NS);
      sck = 1'b0;
    end
    #(SCK_HALF_NS);
    csn = 1'b1;
    #(2 * SCK_HALF_NS);
  endtask

  task automatic spi_shift_csn_high(input logic [31:0] frame_out);
    for (int index = 0; index < 32; index++) begin
      mosi = frame_out[31 - index];
      #(SCK_HALF_NS);
      sck = 1'b1;
      #(SCK_HALF_NS);
      sck = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] frame_in;
    spi_frame({1'b1, address, 8'h00, data}, 32, frame_in);
    check(frame_in[31:24] == 8'h00, "MISO not low in the command byte");
    last_turnaround = frame_in[23:16];
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] frame_in;
    spi_frame({1'b0, address, 8'hA5, 16'h5A5A}, 32, frame_in);
    check(frame_in[31:24] == 8'h00, "MISO not low in the command byte");
    check(frame_in[23:16] == SPI_STATUS, "turnaround byte is not the SPI status");
    data = frame_in[15:0];
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    spi_read(address, data);
    check(data == expected, $sformatf("%s: read 0x%04h from 0x%02h, expected 0x%04h", what, data, address, expected));
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int start_cycle;
  int cycle = 0;
  always_ff @(posedge clk)
    cycle <= cycle + 1;

  task automatic run_bist(output int cycles);
    for (int partition = 0; partition < BIST_PARTITIONS; partition++) begin
      writes[partition] = '{0, 0};
      reads[partition]  = '{0, 0};
    end
    fork
      begin
        @(posedge clk iff bist_start);
        start_cycle = cycle;
      end
      spi_write(REG_CONTROL, 16'h0005);
    join
    @(posedge clk iff bist_done_pulse);
    cycles = cycle - start_cycle;
    clk_cycles(2);
  endtask

  logic [15:0] data;
  int          bist_cycles;

  initial begin
    // ---- Reset, then a write in the first CLK cycle after RSTN rises ------
    #(100);
    @(negedge clk);
    pin_reset_n = 1'b1;
    @(negedge clk);
    spi_write(REG_THRESH_OBJECT, 16'hFFA5);
    expect_read(REG_THRESH_OBJECT, 16'h01A5, "first write after reset");
    expect_read(REG_ID, CHIP_ID, "ID");

    // ---- Read-write registers and reserved bits ---------------------------
    spi_write(REG_THRESH_DEFECT, 16'h0123);
    spi_write(REG_THRESH_SEVERE, 16'hFE10);
    spi_write(REG_REJECT_MASK, 16'hFFFF);
    spi_write(REG_IRQ_ENABLE, 16'hFFFF);
    spi_write(REG_BIST_INJECT, 16'hFFFF);
    expect_read(REG_THRESH_DEFECT, 16'h0123, "THRESH_DEFECT");
    expect_read(REG_THRESH_SEVERE, 16'h0010, "THRESH_SEVERE");
    expect_read(REG_REJECT_MASK, 16'((1 << RULE_COUNT) - 1), "REJECT_MASK");
    expect_read(REG_IRQ_ENABLE, 16'((1 << IRQ_SOURCES) - 1), "IRQ_ENABLE");
    expect_read(REG_BIST_INJECT, 16'h001F, "BIST_INJECT");
    check(threshold_object == 9'h1A5 && threshold_defect == 9'h123 && threshold_severe == 9'h010,
          "threshold outputs");
    for (int rule = 0; rule < RULE_COUNT; rule++)
      spi_write(REG_RULE_BASE + 7'(rule), 16'hFFFF ^ 16'(rule));
    for (int rule = 0; rule < RULE_COUNT; rule++)
      expect_read(REG_RULE_BASE + 7'(rule), (16'hFFFF ^ 16'(rule)) & 16'hC0FF, "RULE");
    check(rule_kind[RULE_COUNT-1] == 2'b11 && rule_value[1] == 8'hFE, "rule outputs");
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    spi_write(REG_BIST_INJECT, 16'h0000);

    // ---- Unlisted addresses, short frame ----------------------------------
    spi_write(7'h07, 16'hFFFF);
    spi_write(7'h0C, 16'hFFFF);
    spi_write(7'h7F, 16'hFFFF);
    expect_read(7'h07, 16'h0000, "unlisted 0x07");
    expect_read(7'h0C, 16'h0000, "unlisted 0x0C");
    expect_read(7'h2D, 16'h0000, "unlisted 0x2D");
    expect_read(7'h7F, 16'h0000, "unlisted 0x7F");
    begin
      logic [31:0] frame_in;
      spi_frame({1'b1, REG_THRESH_DEFECT, 8'h00, 16'h0055}, 31, frame_in);
    end
    expect_read(REG_THRESH_DEFECT, 16'h0123, "31-bit frame must not write");

    // ---- CONTROL ----------------------------------------------------------
    spi_write(REG_CONTROL, 16'h0001);
    expect_read(REG_CONTROL, 16'h0001, "CAM_EN");
    check(cam_enable, "cam_enable output");
    expect_read(REG_STATUS, 16'h0020, "STATUS after CAM_EN");

    // ---- Counters ---------------------------------------------------------
    @(negedge clk);
    bench_add[CNT_RUNS_DROPPED] = 3'd3;
    bench_add[CNT_LINES]        = 3'd1;
    @(negedge clk);
    bench_add = '0;
    expect_read(REG_COUNTER_BASE + 7'(CNT_RUNS_DROPPED), 16'd3, "three increments in one cycle");
    expect_read(REG_COUNTER_BASE + 7'(CNT_LINES), 16'd1, "LINES");
    @(negedge clk);
    bench_add[CNT_SATURATED] = 3'd7;
    repeat (9400) @(negedge clk);
    bench_add = '0;
    expect_read(REG_COUNTER_BASE + 7'(CNT_SATURATED), 16'hFFFF, "saturation");
    spi_write(REG_COUNTER_BASE + 7'(CNT_SATURATED), 16'h1234);
    expect_read(REG_COUNTER_BASE + 7'(CNT_SATURATED), 16'h0000, "clear by write");
    fork
      spi_write(REG_COUNTER_BASE + 7'(CNT_LINES), 16'h0000);
      begin
        @(negedge clk iff bus_write);
        bench_add[CNT_LINES] = 3'd2;
        @(negedge clk);
        bench_add = '0;
      end
    join
    expect_read(REG_COUNTER_BASE + 7'(CNT_LINES), 16'd2, "clear with two increments in one cycle");

    // ---- Interrupt --------------------------------------------------------
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    expect_read(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS cleared");
    spi_write(REG_IRQ_ENABLE, 16'(1 << IRQ_RUN_DROPPED));
    @(negedge clk);
    bench_add[CNT_SATURATED] = 3'd1;
    @(negedge clk);
    bench_add = '0;
    clk_cycles(3);
    check(!irq, "IRQ raised by a disabled source");
    @(negedge clk);
    bench_add[CNT_RUNS_DROPPED] = 3'd1;
    @(negedge clk);
    bench_add = '0;
    clk_cycles(3);
    check(irq, "IRQ not raised");
    expect_read(REG_IRQ_STATUS, 16'((1 << IRQ_RUN_DROPPED) | (1 << IRQ_SATURATED)), "IRQ_STATUS");
    fork
      spi_write(REG_IRQ_STATUS, 16'(1 << IRQ_RUN_DROPPED));
      begin
        @(negedge clk iff bus_write);
        bench_add[CNT_RUNS_DROPPED] = 3'd1;
        @(negedge clk);
        bench_add = '0;
      end
    join
    expect_read(REG_IRQ_STATUS, 16'((1 << IRQ_RUN_DROPPED) | (1 << IRQ_SATURATED)), "set wins over W1C");
    spi_write(REG_IRQ_STATUS, 16'(1 << IRQ_RUN_DROPPED));
    clk_cycles(3);
    check(!irq, "IRQ not cleared by W1C");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);

    // ---- Soft reset -------------------------------------------------------
    hold_cycles           = 0;
    datapath_reset_cycles = 0;
    spi_write(REG_CONTROL, 16'h0003);
    clk_cycles(40);
    check(hold_cycles == SOFT_RESET_CYCLES, $sformatf("soft reset held %0d cycles", hold_cycles));
    check(datapath_reset_cycles >= SOFT_RESET_CYCLES && datapath_reset_cycles <= SOFT_RESET_CYCLES + 3,
          $sformatf("datapath reset low for %0d cycles", datapath_reset_cycles));
    expect_read(REG_CONTROL, 16'h0001, "SOFT_RESET reads 0");

    // ---- Test mode: resets come from RSTN alone ---------------------------
    // A write frame shifted with CSN high sets SOFT_RESET and clears CAM_EN,
    // as shifting the chains through those flip-flops could.
    @(negedge clk);
    test_mode             = 1'b1;
    hold_cycles           = 0;
    datapath_reset_cycles = 0;
    stages_cleared        = 0;
    spi_shift_csn_high({1'b1, REG_CONTROL, 8'h00, 16'h0002});
    clk_cycles(40);
    check(hold_cycles == SOFT_RESET_CYCLES, "frame shifted with CSN high in test mode did not write");
    check(!cam_enable, "CAM_EN not cleared by the frame shifted in test mode");
    check(datapath_reset_cycles == 0 && pclk_rst_n, "synchronized reset low in test mode");
    check(stages_cleared == 0, $sformatf("synchronizer stages reset for %0d cycles in test mode", stages_cleared));
    test_mode = 1'b0;
    clk_cycles(4);
    check(!pclk_rst_n, "PCLK reset not asserted by CAM_EN low after test mode");
    spi_shift_csn_high({1'b1, REG_CONTROL, 8'h00, 16'h0001});
    clk_cycles(12);
    expect_read(REG_CONTROL, 16'h0000, "frame shifted with CSN high must not write");
    spi_write(REG_CONTROL, 16'h0001);
    clk_cycles(4);
    check(pclk_rst_n, "PCLK reset not released by CAM_EN");

    // ---- BIST, clean ------------------------------------------------------
    open_objects = 9'd256;
    run_bist(bist_cycles);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    check(bist_cycles <= 16000, "BIST over 16,000 cycles");
    for (int partition = 0; partition < BIST_PARTITIONS; partition++)
      for (int port = 0; port < 2; port++)
        check(writes[partition][port] == 5 * BIST_ADDRESSES && reads[partition][port] == 5 * BIST_ADDRESSES,
              $sformatf("partition %0d port %0d: %0d writes, %0d reads", partition, port,
                        writes[partition][port], reads[partition][port]));
    expect_read(REG_STATUS, 16'h002C, "STATUS after a clean run");
    expect_read(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after a clean run");
    expect_read(REG_IRQ_STATUS, 16'(1 << IRQ_BIST_DONE), "IRQ_STATUS after BIST");
    expect_read(REG_COUNTER_BASE + 7'(CNT_BIST_OBJECTS_LOST), 16'd256, "all labels open at the stop");
    spi_write(REG_COUNTER_BASE + 7'(CNT_BIST_OBJECTS_LOST), 16'h0000);
    open_objects = '0;
    check(!intake_stop, "intake still stopped after BIST");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);

    // ---- BIST, injected fail and a stuck word -----------------------------
    spi_write(REG_BIST_INJECT, 16'h0015);
    run_bist(bist_cycles);
    expect_read(REG_STATUS, 16'h0024, "STATUS after an injected fail");
    expect_read(REG_BIST_FAIL, 16'h0020, "injected fail on macro 5");
    spi_write(REG_BIST_INJECT, 16'h0000);
    stuck_macro   = 9;
    stuck_address = 200;
    run_bist(bist_cycles);
    expect_read(REG_BIST_FAIL, 16'h0200, "stuck word in macro 9");
    stuck_macro   = 3;
    stuck_address = 300;
    run_bist(bist_cycles);
    expect_read(REG_BIST_FAIL, 16'h0000, "node table word above 255 must be ignored");
    stuck_macro   = 4;
    stuck_address = 511;
    run_bist(bist_cycles);
    expect_read(REG_BIST_FAIL, 16'h0010, "stuck word 511 in run buffer macro 4");
    stuck_macro   = -1;

    // ---- Drain waits for the intake and for every unit --------------------
    intake_stopped = 1'b0;
    fork
      run_bist(bist_cycles);
      begin
        clk_cycles(300);
        check(bist_busy && !bist_en[0], "BIST started before the intake stopped");
        check(intake_stop, "intake_stop not raised");
        intake_stopped = 1'b1;
        datapath_idle  = 1'b0;
        open_objects   = 9'd7;
        clk_cycles(500);
        check(!bist_en[0], "BIST started before the datapath was idle");
        open_objects   = 9'd3;
        datapath_idle  = 1'b1;
        @(posedge clk iff bist_en[0]);
        open_objects   = 9'd5;
      end
    join
    check(bist_cycles > 800, "BIST did not wait for the drain");
    expect_read(REG_STATUS, 16'h002C, "STATUS after a delayed drain");
    expect_read(REG_COUNTER_BASE + 7'(CNT_BIST_OBJECTS_LOST), 16'd3,
                "objects open when the drain ended");

    // ---- Soft reset during the March is dropped ---------------------------
    fork
      run_bist(bist_cycles);
      begin
        @(posedge clk iff bist_en[0]);
        clk_cycles(100);
        hold_cycles = 0;
        spi_write(REG_CONTROL, 16'h0003);
        clk_cycles(40);
        check(hold_cycles == 0, "soft reset acted during the March");
      end
    join
    expect_read(REG_STATUS, 16'h002C, "STATUS after a soft reset in the March");
    expect_read(REG_COUNTER_BASE + 7'(CNT_BIST_OBJECTS_LOST), 16'd8, "five more objects lost");

    // ---- Refusal ----------------------------------------------------------
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    datapath_idle = 1'b0;
    open_objects  = 9'd9;
    fork
      spi_write(REG_CONTROL, 16'h0005);
      begin
        @(posedge clk iff bist_start);
        start_cycle = cycle;
      end
    join
    expect_read(REG_STATUS, 16'h0022, "STATUS while draining");
    @(posedge clk iff bist_refused_pulse);
    check(cycle - start_cycle >= BIST_DRAIN_TIMEOUT && cycle - start_cycle <= BIST_DRAIN_TIMEOUT + 4,
          $sformatf("refused after %0d cycles", cycle - start_cycle));
    clk_cycles(2);
    check(!intake_stop, "intake still stopped after a refusal");
    expect_read(REG_STATUS, 16'h0030, "STATUS after a refusal");
    expect_read(REG_IRQ_STATUS, 16'(1 << IRQ_BIST_REFUSED), "IRQ_STATUS after a refusal");
    expect_read(REG_COUNTER_BASE + 7'(CNT_BIST_OBJECTS_LOST), 16'd8, "a refused request loses nothing");
    datapath_idle = 1'b1;

    // ---- RSTN in mid-frame, then a write as the first frame ---------------
    fork
      spi_write(REG_THRESH_SEVERE, 16'h00AA);
      begin
        #(12 * SCK_HALF_NS);
        pin_reset_n = 1'b0;
        #(30);
        pin_reset_n = 1'b1;
      end
    join
    spi_write(REG_THRESH_SEVERE, 16'h0033);
    expect_read(REG_THRESH_SEVERE, 16'h0033, "first write after a reset in mid-frame");
    expect_read(REG_THRESH_OBJECT, 16'h0000, "RSTN clears the registers");
    expect_read(REG_BIST_FAIL, 16'h0000, "RSTN clears BIST_FAIL");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // ---- Watchdog -----------------------------------------------------------
  initial begin
    #(20_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

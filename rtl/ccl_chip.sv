// ============================================================================
// ccl_chip.sv : chip top with pad ring, clocks, resets and datapath
// ============================================================================
module ccl_chip (
  // ---- North: core clock, reset, SPI --------------------------------------
  input  logic        CLK,
  input  logic        RSTN,
  input  logic        SCK,
  input  logic        CSN,
  input  logic        MOSI,
  output logic        MISO,
  output logic        IRQ,

  // ---- West: camera --------------------------------------------------------
  input  logic        PCLK,
  input  logic        LVAL,
  input  logic [7:0]  D,

  // ---- East: reject events ------------------------------------------------
  output logic        ECLK,
  output logic        ESTB,
  output logic [11:0] ED,

  // ---- South: test ---------------------------------------------------------
  input  logic        TEST_MODE,
  input  logic        SCAN_EN,
  input  logic [3:0]  SCAN_IN,
  output logic [3:0]  SCAN_OUT
);

  import ccl_pkg::*;
  import labeler_pkg::*;

  // ==========================================================================
  // Pad ring
  // ==========================================================================

  logic        clk;
  logic        rstn_pin;
  logic        sck_pin;
  logic        csn_pin;
  logic        mosi_pin;
  logic        miso_core;
  logic        irq_core;
  logic        pclk_pin;
  logic        lval_pin;
  logic [7:0]  d_pin;
  logic        eclk_core;
  logic        estb_core;
  logic [11:0] ed_core;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  // ---- North --------------------------------------------------------------
  sg13g2_IOPadIn      u_pad_clk        (.pad(CLK),       .p2c(clk));
  sg13g2_IOPadIn      u_pad_rstn       (.pad(RSTN),      .p2c(rstn_pin));
  sg13g2_IOPadIn      u_pad_sck        (.pad(SCK),       .p2c(sck_pin));
  sg13g2_IOPadIn      u_pad_csn        (.pad(CSN),       .p2c(csn_pin));
  sg13g2_IOPadIn      u_pad_mosi       (.pad(MOSI),      .p2c(mosi_pin));
  sg13g2_IOPadOut16mA u_pad_miso       (.pad(MISO),      .c2p(miso_core));
  sg13g2_IOPadOut16mA u_pad_irq        (.pad(IRQ),       .c2p(irq_core));

  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_north     ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_north     ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_north   ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_north   ();

  // ---- West ---------------------------------------------------------------
  sg13g2_IOPadIn      u_pad_pclk       (.pad(PCLK),      .p2c(pclk_pin));
  sg13g2_IOPadIn      u_pad_lval       (.pad(LVAL),      .p2c(lval_pin));
  sg13g2_IOPadIn      u_pad_d0         (.pad(D[0]),      .p2c(d_pin[0]));
  sg13g2_IOPadIn      u_pad_d1         (.pad(D[1]),      .p2c(d_pin[1]));
  sg13g2_IOPadIn      u_pad_d2         (.pad(D[2]),      .p2c(d_pin[2]));
  sg13g2_IOPadIn      u_pad_d3         (.pad(D[3]),      .p2c(d_pin[3]));
  sg13g2_IOPadIn      u_pad_d4         (.pad(D[4]),      .p2c(d_pin[4]));
  sg13g2_IOPadIn      u_pad_d5         (.pad(D[5]),      .p2c(d_pin[5]));
  sg13g2_IOPadIn      u_pad_d6         (.pad(D[6]),      .p2c(d_pin[6]));
  sg13g2_IOPadIn      u_pad_d7         (.pad(D[7]),      .p2c(d_pin[7]));

  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_west      ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_west      ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_west    ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_west    ();

  // ---- East ---------------------------------------------------------------
  sg13g2_IOPadOut16mA u_pad_eclk       (.pad(ECLK),      .c2p(eclk_core));
  sg13g2_IOPadOut16mA u_pad_estb       (.pad(ESTB),      .c2p(estb_core));
  sg13g2_IOPadOut16mA u_pad_ed0        (.pad(ED[0]),     .c2p(ed_core[0]));
  sg13g2_IOPadOut16mA u_pad_ed1        (.pad(ED[1]),     .c2p(ed_core[1]));
  sg13g2_IOPadOut16mA u_pad_ed2        (.pad(ED[2]),     .c2p(ed_core[2]));
  sg13g2_IOPadOut16mA u_pad_ed3        (.pad(ED[3]),     .c2p(ed_core[3]));
  sg13g2_IOPadOut16mA u_pad_ed4        (.pad(ED[4]),     .c2p(ed_core[4]));
  sg13g2_IOPadOut16mA u_pad_ed5        (.pad(ED[5]),     .c2p(ed_core[5]));
  sg13g2_IOPadOut16mA u_pad_ed6        (.pad(ED[6]),     .c2p(ed_core[6]));
  sg13g2_IOPadOut16mA u_pad_ed7        (.pad(ED[7]),     .c2p(ed_core[7]));
  sg13g2_IOPadOut16mA u_pad_ed8        (.pad(ED[8]),     .c2p(ed_core[8]));
  sg13g2_IOPadOut16mA u_pad_ed9        (.pad(ED[9]),     .c2p(ed_core[9]));
  sg13g2_IOPadOut16mA u_pad_ed10       (.pad(ED[10]),    .c2p(ed_core[10]));
  sg13g2_IOPadOut16mA u_pad_ed11       (.pad(ED[11]),    .c2p(ed_core[11]));

  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_east      ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_east      ();
  (* keep *) sg13g2_IOPadIOVdd  u_pad_iovdd_east    ();
  (* keep *) sg13g2_IOPadIOVss  u_pad_iovss_east    ();

  // ---- South --------------------------------------------------------------
  sg13g2_IOPadIn      u_pad_test_mode  (.pad(TEST_MODE), .p2c(test_mode));
  sg13g2_IOPadIn      u_pad_scan_en    (.pad(SCAN_EN),   .p2c(scan_en));
  sg13g2_IOPadIn      u_pad_scan_in0   (.pad(SCAN_IN[0]), .p2c(scan_in[0]));
  sg13g2_IOPadIn      u_pad_scan_in1   (.pad(SCAN_IN[1]), .p2c(scan_in[1]));
  sg13g2_IOPadIn      u_pad_scan_in2   (.pad(SCAN_IN[2]), .p2c(scan_in[2]));
  sg13g2_IOPadIn      u_pad_scan_in3   (.pad(SCAN_IN[3]), .p2c(scan_in[3]));
  sg13g2_IOPadOut4mA  u_pad_scan_out0  (.pad(SCAN_OUT[0]), .c2p(scan_out[0]));
  sg13g2_IOPadOut4mA  u_pad_scan_out1  (.pad(SCAN_OUT[1]), .c2p(scan_out[1]));
  sg13g2_IOPadOut4mA  u_pad_scan_out2  (.pad(SCAN_OUT[2]), .c2p(scan_out[2]));
  sg13g2_IOPadOut4mA  u_pad_scan_out3  (.pad(SCAN_OUT[3]), .c2p(scan_out[3]));

  (* keep *) sg13g2_IOPadVdd    u_pad_vdd_south     ();
  (* keep *) sg13g2_IOPadVss    u_pad_vss_south     ();

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic pclk;
  logic sck;
  logic clk_rst_n;
  logic datapath_rst_n;
  logic pclk_rst_n;
  logic datapath_reset_n;
  logic pclk_reset_n;
  logic datapath_hold;
  logic cam_enable;
  logic camera_active;

  // ---- Test clock muxes ---------------------------------------------------
  clock_mux u_pclk_mux (
    .functional_clk (pclk_pin),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .muxed_clk      (pclk)
  );

  clock_mux u_sck_mux (
    .functional_clk (sck_pin),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .muxed_clk      (sck)
  );

  // ---- Reset synchronizers ------------------------------------------------
  assign datapath_reset_n = rstn_pin & ~datapath_hold;
  assign pclk_reset_n     = rstn_pin & cam_enable;

  reset_sync u_clk_reset (
    .clk            (clk),
    .reset_n        (rstn_pin),
    .test_mode      (test_mode),
    .test_reset_n   (rstn_pin),
    .synced_reset_n (clk_rst_n)
  );

  reset_sync u_datapath_reset (
    .clk            (clk),
    .reset_n        (datapath_reset_n),
    .test_mode      (test_mode),
    .test_reset_n   (rstn_pin),
    .synced_reset_n (datapath_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk            (pclk),
    .reset_n        (pclk_reset_n),
    .test_mode      (test_mode),
    .test_reset_n   (rstn_pin),
    .synced_reset_n (pclk_rst_n)
  );

  sync_2ff #(.WIDTH(1)) u_camera_active_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (pclk_rst_n),
    .q     (camera_active)
  );

  // ==========================================================================
  // SPI port and registers
  // ==========================================================================

  logic                                      bus_write;
  logic [6:0]                                bus_address;
  logic [15:0]                               bus_write_data;
  logic [15:0]                               bus_read_data;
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

  spi_port u_spi_port (
    .sck            (sck),
    .pin_reset_n    (rstn_pin),
    .test_mode      (test_mode),
    .csn            (csn_pin),
    .mosi           (mosi_pin),
    .miso           (miso_core),
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_read_data  (bus_read_data)
  );

  logic                    bist_busy;
  logic                    bist_done;
  logic                    bist_pass;
  logic                    bist_refused;
  logic [MACROS-1:0]       bist_fail_result;
  logic                    bist_done_pulse;
  logic                    bist_refused_pulse;
  logic                    cnt_bist_objects_lost;

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (clk_rst_n),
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
    .datapath_in_reset  (!datapath_rst_n),
    .camera_active      (camera_active),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_refused       (bist_refused),
    .bist_fail          (bist_fail_result),
    .bist_done_pulse    (bist_done_pulse),
    .bist_refused_pulse (bist_refused_pulse),
    .counter_add        (counter_add),
    .irq                (irq_core)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic                                  intake_stop;
  logic                                  intake_stopped;
  logic                                  datapath_idle;
  logic [BIST_PARTITIONS-1:0]            bist_en;
  logic [BIST_PARTITIONS-1:0][1:0]       bist_op;
  logic [BIST_PARTITIONS-1:0]            bist_port;
  logic [BIST_PARTITIONS-1:0][8:0]       bist_addr;
  logic [BIST_PARTITIONS-1:0]            bist_data;
  logic [BIST_PARTITIONS-1:0]            bist_clear;
  logic [BIST_PARTITIONS-1:0][3:0]       bist_inject;
  logic [MACROS-1:0]                     bist_fail;
  logic [LABEL_BITS:0]                   object_stat_open_objects;

  bist_controller u_bist_controller (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .start             (bist_start),
    .soft_reset        (soft_reset),
    .inject            (bist_inject_select),
    .intake_stop       (intake_stop),
    .intake_stopped    (intake_stopped),
    .datapath_idle     (datapath_idle),
    .datapath_in_reset (!datapath_rst_n),
    .open_objects      (object_stat_open_objects),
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
    .cnt_objects_lost  (cnt_bist_objects_lost)
  );

  // ==========================================================================
  // Labeler partitions
  // ==========================================================================

  logic                    defect_run_valid;
  logic                    defect_run_ready;
  logic [1:0]              defect_run_type;
  logic [X_BITS-1:0]       defect_run_start;
  logic [X_BITS-1:0]       defect_run_end;
  logic [RUN_SUM_BITS-1:0] defect_run_sum;
  logic [PEAK_BITS-1:0]    defect_run_peak;
  logic [LABEL_BITS-1:0]   defect_run_parent;
  logic                    defect_close_valid;
  logic                    defect_close_ready;
  logic [LINE_BITS-1:0]    defect_close_line;
  logic [X_BITS-1:0]       defect_close_x;
  logic [LABEL_BITS-1:0]   defect_close_parent;
  logic [AREA_BITS-1:0]    defect_close_area;
  logic [PEAK_BITS-1:0]    defect_close_peak;
  logic [LINE_BITS-1:0]    defect_prog_line;
  logic [PROG_X_BITS-1:0]  defect_prog_x;
  logic                    defect_stat_run_dropped;
  logic                    defect_stat_label_exhausted;
  logic                    defect_stat_saturated;
  logic                    defect_stat_idle;

  logic                       object_run_valid;
  logic                       object_run_ready;
  logic [1:0]                 object_run_type;
  logic [X_BITS-1:0]          object_run_start;
  logic [X_BITS-1:0]          object_run_end;
  logic                       object_close_valid;
  logic                       object_close_ready;
  logic [LABEL_BITS-1:0]      object_close_label;
  logic [LINE_BITS-1:0]       object_close_line;
  logic [X_BITS-1:0]          object_close_x;
  logic [LINE_BITS-1:0]       object_prog_line;
  logic [PROG_X_BITS-1:0]     object_prog_x;
  logic                       fold_valid;
  logic                       fold_ready;
  logic [1:0]                 fold_op;
  logic [LABEL_BITS-1:0]      fold_index;
  logic [LINE_BITS-1:0]       fold_line;
  logic [AREA_BITS-1:0]       fold_area;
  logic [PEAK_BITS-1:0]       fold_peak;
  logic                       rec_valid;
  logic                       rec_ready;
  logic [AREA_BITS-1:0]       rec_area;
  logic [X_BITS-1:0]          rec_xmin;
  logic [X_BITS-1:0]          rec_xmax;
  logic [CHILD_AREA_BITS-1:0] rec_defect_area;
  logic [CHILD_AREA_BITS-1:0] rec_severe_area;
  logic [COUNT_BITS-1:0]      rec_count;
  logic [PEAK_BITS-1:0]       rec_peak;
  logic                       object_stat_run_dropped;
  logic                       object_stat_label_exhausted;
  logic                       object_stat_saturated;
  logic                       object_stat_child_dropped;
  logic                       object_stat_idle;

  logic                    severe_run_valid;
  logic                    severe_run_ready;
  logic [1:0]              severe_run_type;
  logic [X_BITS-1:0]       severe_run_start;
  logic [X_BITS-1:0]       severe_run_end;
  logic [RUN_SUM_BITS-1:0] severe_run_sum;
  logic [PEAK_BITS-1:0]    severe_run_peak;
  logic [LABEL_BITS-1:0]   severe_run_parent;
  logic                    severe_close_valid;
  logic                    severe_close_ready;
  logic [LINE_BITS-1:0]    severe_close_line;
  logic [X_BITS-1:0]       severe_close_x;
  logic [LABEL_BITS-1:0]   severe_close_parent;
  logic [AREA_BITS-1:0]    severe_close_area;
  logic [PEAK_BITS-1:0]    severe_close_peak;
  logic [LINE_BITS-1:0]    severe_prog_line;
  logic [PROG_X_BITS-1:0]  severe_prog_x;
  logic                    severe_stat_run_dropped;
  logic                    severe_stat_label_exhausted;
  logic                    severe_stat_saturated;
  logic                    severe_stat_idle;

  defect_labeler u_defect (
    .clk                  (clk),
    .rst_n                (datapath_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (),
    .run_valid            (defect_run_valid),
    .run_ready            (defect_run_ready),
    .run_type             (defect_run_type),
    .run_start            (defect_run_start),
    .run_end              (defect_run_end),
    .run_sum              (defect_run_sum),
    .run_peak             (defect_run_peak),
    .run_parent           (defect_run_parent),
    .close_valid          (defect_close_valid),
    .close_ready          (defect_close_ready),
    .close_line           (defect_close_line),
    .close_x              (defect_close_x),
    .close_parent         (defect_close_parent),
    .close_area           (defect_close_area),
    .close_sum            (),
    .close_peak           (defect_close_peak),
    .prog_line            (defect_prog_line),
    .prog_x               (defect_prog_x),
    .stat_run_dropped     (defect_stat_run_dropped),
    .stat_label_exhausted (defect_stat_label_exhausted),
    .stat_saturated       (defect_stat_saturated),
    .stat_idle            (defect_stat_idle),
    .bist_en              (bist_en[0]),
    .bist_op              (bist_op[0]),
    .bist_port            (bist_port[0]),
    .bist_addr            (bist_addr[0]),
    .bist_data            (bist_data[0]),
    .bist_clear           (bist_clear[0]),
    .bist_inject          (bist_inject[0]),
    .bist_fail            (bist_fail[3:0])
  );

  object_labeler u_object (
    .clk                  (clk),
    .rst_n                (datapath_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (),
    .run_valid            (object_run_valid),
    .run_ready            (object_run_ready),
    .run_type             (object_run_type),
    .run_start            (object_run_start),
    .run_end              (object_run_end),
    .close_valid          (object_close_valid),
    .close_ready          (object_close_ready),
    .close_label          (object_close_label),
    .close_line           (object_close_line),
    .close_x              (object_close_x),
    .prog_line            (object_prog_line),
    .prog_x               (object_prog_x),
    .fold_valid           (fold_valid),
    .fold_ready           (fold_ready),
    .fold_op              (fold_op),
    .fold_index           (fold_index),
    .fold_line            (fold_line),
    .fold_area            (fold_area),
    .fold_peak            (fold_peak),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_line             (),
    .rec_x                (),
    .rec_area             (rec_area),
    .rec_xmin             (rec_xmin),
    .rec_xmax             (rec_xmax),
    .rec_defect_area      (rec_defect_area),
    .rec_severe_area      (rec_severe_area),
    .rec_count            (rec_count),
    .rec_peak             (rec_peak),
    .stat_run_dropped     (object_stat_run_dropped),
    .stat_label_exhausted (object_stat_label_exhausted),
    .stat_saturated       (object_stat_saturated),
    .stat_child_dropped   (object_stat_child_dropped),
    .stat_idle            (object_stat_idle),
    .stat_open_objects    (object_stat_open_objects),
    .bist_en              (bist_en[1]),
    .bist_op              (bist_op[1]),
    .bist_port            (bist_port[1]),
    .bist_addr            (bist_addr[1]),
    .bist_data            (bist_data[1]),
    .bist_clear           (bist_clear[1]),
    .bist_inject          (bist_inject[1]),
    .bist_fail            (bist_fail[7:4])
  );

  defect_labeler u_severe (
    .clk                  (clk),
    .rst_n                (datapath_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (),
    .run_valid            (severe_run_valid),
    .run_ready            (severe_run_ready),
    .run_type             (severe_run_type),
    .run_start            (severe_run_start),
    .run_end              (severe_run_end),
    .run_sum              (severe_run_sum),
    .run_peak             (severe_run_peak),
    .run_parent           (severe_run_parent),
    .close_valid          (severe_close_valid),
    .close_ready          (severe_close_ready),
    .close_line           (severe_close_line),
    .close_x              (severe_close_x),
    .close_parent         (severe_close_parent),
    .close_area           (severe_close_area),
    .close_sum            (),
    .close_peak           (severe_close_peak),
    .prog_line            (severe_prog_line),
    .prog_x               (severe_prog_x),
    .stat_run_dropped     (severe_stat_run_dropped),
    .stat_label_exhausted (severe_stat_label_exhausted),
    .stat_saturated       (severe_stat_saturated),
    .stat_idle            (severe_stat_idle),
    .bist_en              (bist_en[2]),
    .bist_op              (bist_op[2]),
    .bist_port            (bist_port[2]),
    .bist_addr            (bist_addr[2]),
    .bist_data            (bist_data[2]),
    .bist_clear           (bist_clear[2]),
    .bist_inject          (bist_inject[2]),
    .bist_fail            (bist_fail[11:8])
  );

  // ==========================================================================
  // Pixel intake and run coder (west)
  // ==========================================================================

  logic                         pixel_valid;
  logic                         pixel_first;
  logic                         pixel_last;
  logic [X_BITS-1:0]            pixel_x;
  logic [7:0]                   pixel_value;
  logic                         line_cut;
  logic                         pixel_idle;
  logic                         cnt_lines;
  logic                         cnt_lines_cut;
  logic                         cnt_pixels_dropped;
  logic                         cnt_pixel_queue_full;
  logic                         cnt_bist_lines_lost;

  pixel_input u_pixel_input (
    .pclk                (pclk),
    .pclk_rst_n          (pclk_rst_n),
    .lval                (lval_pin),
    .data                (d_pin),
    .clk                 (clk),
    .rst_n               (datapath_rst_n),
    .intake_stop         (intake_stop),
    .intake_stopped      (intake_stopped),
    .idle                (pixel_idle),
    .pixel_valid         (pixel_valid),
    .pixel_first         (pixel_first),
    .pixel_last          (pixel_last),
    .pixel_x             (pixel_x),
    .pixel_value         (pixel_value),
    .line_cut            (line_cut),
    .cnt_lines           (cnt_lines),
    .cnt_lines_cut       (cnt_lines_cut),
    .cnt_pixels_dropped  (cnt_pixels_dropped),
    .cnt_queue_full      (cnt_pixel_queue_full),
    .cnt_bist_lines_lost (cnt_bist_lines_lost)
  );

  logic [2:0]                   item_valid;
  logic [2:0][1:0]              item_type;
  logic [2:0][X_BITS-1:0]       item_start;
  logic [2:0][X_BITS-1:0]       item_end;
  logic [2:0][RUN_SUM_BITS-1:0] item_sum;
  logic [2:0][PEAK_BITS-1:0]    item_peak;
  logic [2:0][LABEL_BITS:0]     item_parent;
  logic                         coder_idle;

  run_coder u_run_coder (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .pixel_valid      (pixel_valid),
    .pixel_first      (pixel_first),
    .pixel_last       (pixel_last),
    .pixel_x          (pixel_x),
    .pixel_value      (pixel_value),
    .line_cut         (line_cut),
    .threshold_object (threshold_object),
    .threshold_defect (threshold_defect),
    .threshold_severe (threshold_severe),
    .item_valid       (item_valid),
    .item_type        (item_type),
    .item_start       (item_start),
    .item_end         (item_end),
    .item_sum         (item_sum),
    .item_peak        (item_peak),
    .item_parent      (item_parent),
    .idle             (coder_idle)
  );

  logic [2:0] cnt_dispatch_queue_full;
  logic [1:0] cnt_dispatch_children_dropped;
  logic       dispatch_idle;

  run_dispatch u_run_dispatch (
    .clk                  (clk),
    .rst_n                (datapath_rst_n),
    .test_mode            (test_mode),
    .item_valid           (item_valid),
    .item_type            (item_type),
    .item_start           (item_start),
    .item_end             (item_end),
    .item_sum             (item_sum),
    .item_peak            (item_peak),
    .item_parent          (item_parent),
    .object_run_valid     (object_run_valid),
    .object_run_ready     (object_run_ready),
    .object_run_type      (object_run_type),
    .object_run_start     (object_run_start),
    .object_run_end       (object_run_end),
    .defect_run_valid     (defect_run_valid),
    .defect_run_ready     (defect_run_ready),
    .defect_run_type      (defect_run_type),
    .defect_run_start     (defect_run_start),
    .defect_run_end       (defect_run_end),
    .defect_run_sum       (defect_run_sum),
    .defect_run_peak      (defect_run_peak),
    .defect_run_parent    (defect_run_parent),
    .severe_run_valid     (severe_run_valid),
    .severe_run_ready     (severe_run_ready),
    .severe_run_type      (severe_run_type),
    .severe_run_start     (severe_run_start),
    .severe_run_end       (severe_run_end),
    .severe_run_sum       (severe_run_sum),
    .severe_run_peak      (severe_run_peak),
    .severe_run_parent    (severe_run_parent),
    .cnt_queue_full       (cnt_dispatch_queue_full),
    .cnt_children_dropped (cnt_dispatch_children_dropped),
    .idle                 (dispatch_idle)
  );

  // ==========================================================================
  // Tree manager, rules and event port (east)
  // ==========================================================================

  logic                 tree_idle;
  logic                 eval_issue;
  logic                 eval_severe;
  logic [AREA_BITS-1:0] eval_severe_area;
  logic                 eval_severe_ready;

  tree_manager u_tree_manager (
    .clk                 (clk),
    .rst_n               (datapath_rst_n),
    .test_mode           (test_mode),
    .defect_close_valid  (defect_close_valid),
    .defect_close_ready  (defect_close_ready),
    .defect_close_line   (defect_close_line),
    .defect_close_x      (defect_close_x),
    .defect_close_parent (defect_close_parent),
    .defect_close_area   (defect_close_area),
    .defect_close_peak   (defect_close_peak),
    .defect_prog_line    (defect_prog_line),
    .defect_prog_x       (defect_prog_x),
    .severe_close_valid  (severe_close_valid),
    .severe_close_ready  (severe_close_ready),
    .severe_close_line   (severe_close_line),
    .severe_close_x      (severe_close_x),
    .severe_close_parent (severe_close_parent),
    .severe_close_area   (severe_close_area),
    .severe_close_peak   (severe_close_peak),
    .severe_prog_line    (severe_prog_line),
    .severe_prog_x       (severe_prog_x),
    .object_close_valid  (object_close_valid),
    .object_close_ready  (object_close_ready),
    .object_close_label  (object_close_label),
    .object_close_line   (object_close_line),
    .object_close_x      (object_close_x),
    .object_prog_line    (object_prog_line),
    .object_prog_x       (object_prog_x),
    .fold_valid          (fold_valid),
    .fold_ready          (fold_ready),
    .fold_op             (fold_op),
    .fold_index          (fold_index),
    .fold_line           (fold_line),
    .fold_area           (fold_area),
    .fold_peak           (fold_peak),
    .eval_issue          (eval_issue),
    .eval_severe         (eval_severe),
    .eval_severe_area    (eval_severe_area),
    .eval_severe_ready   (eval_severe_ready),
    .idle                (tree_idle)
  );

  logic              event_load;
  logic              event_valid;
  logic [X_BITS-1:0] event_xmin;
  logic [X_BITS-1:0] event_xmax;
  logic              cnt_objects;
  logic              cnt_rejects;
  logic              cnt_rule_saturated;
  logic              rule_idle;

  rule_evaluator u_rule_evaluator (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .test_mode         (test_mode),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_area          (rec_area),
    .rec_xmin          (rec_xmin),
    .rec_xmax          (rec_xmax),
    .rec_defect_area   (rec_defect_area),
    .rec_severe_area   (rec_severe_area),
    .rec_count         (rec_count),
    .rec_peak          (rec_peak),
    .eval_issue        (eval_issue),
    .eval_severe       (eval_severe),
    .eval_severe_area  (eval_severe_area),
    .eval_severe_ready (eval_severe_ready),
    .rule_kind         (rule_kind),
    .rule_value        (rule_value),
    .reject_mask       (reject_mask),
    .event_load        (event_load),
    .event_valid       (event_valid),
    .event_xmin        (event_xmin),
    .event_xmax        (event_xmax),
    .cnt_objects       (cnt_objects),
    .cnt_rejects       (cnt_rejects),
    .cnt_saturated     (cnt_rule_saturated),
    .idle              (rule_idle)
  );

  logic cnt_events_dropped;
  logic event_idle;

  // The ECLK divider and the pad registers run on the RSTN reset, so that ECLK
  // keeps running through a datapath reset.
  event_output u_event_output (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .port_rst_n         (clk_rst_n),
    .test_mode          (test_mode),
    .event_load         (event_load),
    .event_valid        (event_valid),
    .event_xmin         (event_xmin),
    .event_xmax         (event_xmax),
    .eclk               (eclk_core),
    .estb               (estb_core),
    .ed                 (ed_core),
    .cnt_events_dropped (cnt_events_dropped),
    .idle               (event_idle)
  );

  // ==========================================================================
  // Drain status and counter increments
  // ==========================================================================

  assign datapath_idle = pixel_idle & coder_idle & dispatch_idle
                         & defect_stat_idle & object_stat_idle & severe_stat_idle
                         & tree_idle & rule_idle & event_idle;

  always_comb begin
    counter_add                         = '0;
    counter_add[CNT_LINES]              = COUNTER_ADD_BITS'(cnt_lines);
    counter_add[CNT_OBJECTS]            = COUNTER_ADD_BITS'(cnt_objects);
    counter_add[CNT_REJECTS]            = COUNTER_ADD_BITS'(cnt_rejects);
    counter_add[CNT_EVENTS_DROPPED]     = COUNTER_ADD_BITS'(cnt_events_dropped);
    counter_add[CNT_RUNS_DROPPED]       = COUNTER_ADD_BITS'(defect_stat_run_dropped)
                                          + COUNTER_ADD_BITS'(object_stat_run_dropped)
                                          + COUNTER_ADD_BITS'(severe_stat_run_dropped);
    counter_add[CNT_LABELS_EXHAUSTED]   = COUNTER_ADD_BITS'(defect_stat_label_exhausted)
                                          + COUNTER_ADD_BITS'(object_stat_label_exhausted)
                                          + COUNTER_ADD_BITS'(severe_stat_label_exhausted);
    counter_add[CNT_QUEUE_FULL]         = COUNTER_ADD_BITS'(cnt_pixel_queue_full)
                                          + COUNTER_ADD_BITS'(cnt_dispatch_queue_full[0])
                                          + COUNTER_ADD_BITS'(cnt_dispatch_queue_full[1])
                                          + COUNTER_ADD_BITS'(cnt_dispatch_queue_full[2]);
    counter_add[CNT_SATURATED]          = COUNTER_ADD_BITS'(defect_stat_saturated)
                                          + COUNTER_ADD_BITS'(object_stat_saturated)
                                          + COUNTER_ADD_BITS'(severe_stat_saturated)
                                          + COUNTER_ADD_BITS'(cnt_rule_saturated);
    counter_add[CNT_PIXELS_DROPPED]     = COUNTER_ADD_BITS'(cnt_pixels_dropped);
    counter_add[CNT_LINES_CUT]          = COUNTER_ADD_BITS'(cnt_lines_cut);
    counter_add[CNT_CHILDREN_DROPPED]   = COUNTER_ADD_BITS'(object_stat_child_dropped)
                                          + COUNTER_ADD_BITS'(cnt_dispatch_children_dropped[0])
                                          + COUNTER_ADD_BITS'(cnt_dispatch_children_dropped[1]);
    counter_add[CNT_BIST_LINES_LOST]    = COUNTER_ADD_BITS'(cnt_bist_lines_lost);
    counter_add[CNT_BIST_OBJECTS_LOST]  = COUNTER_ADD_BITS'(cnt_bist_objects_lost);
  end

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Tied low here. Scan insertion replaces this with the chain ends, gated by
  // TEST_MODE so that the pins stay low in functional mode.
  assign scan_out = '0;

endmodule

// ============================================================================
// defect_labeler.sv : labeler partition of the defect and severe levels
// ============================================================================
module defect_labeler
  import labeler_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // ---- Run stream ----------------------------------------------------------
  input  logic                   run_valid,
  output logic                   run_ready,
  input  logic [1:0]             run_type,
  input  logic [X_BITS-1:0]      run_start,
  input  logic [X_BITS-1:0]      run_end,
  input  logic [RUN_SUM_BITS-1:0] run_sum,
  input  logic [PEAK_BITS-1:0]   run_peak,
  input  logic [LABEL_BITS-1:0]  run_parent,

  // ---- Closes --------------------------------------------------------------
  output logic                   close_valid,
  input  logic                   close_ready,
  output logic [LINE_BITS-1:0]   close_line,
  output logic [X_BITS-1:0]      close_x,
  output logic [LABEL_BITS-1:0]  close_parent,
  output logic [AREA_BITS-1:0]   close_area,
  output logic [SUM_BITS-1:0]    close_sum,
  output logic [PEAK_BITS-1:0]   close_peak,

  // ---- Progress ------------------------------------------------------------
  output logic [LINE_BITS-1:0]   prog_line,
  output logic [PROG_X_BITS-1:0] prog_x,

  // ---- Status --------------------------------------------------------------
  output logic                   stat_run_dropped,
  output logic                   stat_label_exhausted,
  output logic                   stat_saturated,
  output logic                   stat_idle,

  // ---- Memory BIST ---------------------------------------------------------
  input  logic                   bist_en,
  input  logic [1:0]             bist_op,
  input  logic                   bist_port,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  input  logic [3:0]             bist_inject,
  output logic [3:0]             bist_fail
);
  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic                       node_read_enable;
  logic [LABEL_BITS-1:0]      node_read_addr;
  logic [RECORD_BITS-1:0]     node_read_data;
  logic [2:0]                 node_write_enable;
  logic [LABEL_BITS-1:0]      node_write_addr;
  logic [RECORD_BITS-1:0]     node_write_data;
  logic [RECORD_BITS-1:0]     node_write_mask;
  logic                       buffer_read_enable;
  logic [8:0]                 buffer_read_addr;
  logic [31:0]                buffer_read_data;
  logic                       buffer_write_enable;
  logic [8:0]                 buffer_write_addr;
  logic [31:0]                buffer_write_data;
  logic [31:0]                buffer_write_mask;
  logic                       core_idle;

  assign scan_out = 4'b0000;

  // ==========================================================================
  // Labeler core
  // ==========================================================================
  labeler_core #(.OBJECT_LEVEL(1'b0)) u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_type             (run_type),
    .run_start            (run_start),
    .run_end              (run_end),
    .run_sum              (run_sum),
    .run_peak             (run_peak),
    .run_parent           (run_parent),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_label          (),
    .close_line           (close_line),
    .close_x              (close_x),
    .close_area           (close_area),
    .close_sum            (close_sum),
    .close_peak           (close_peak),
    .close_parent         (close_parent),
    .prog_line            (prog_line),
    .prog_x               (prog_x),
    .tree_valid           (1'b0),
    .tree_ready           (),
    .tree_op              (OP_NULL),
    .tree_label           ('0),
    .tree_line            ('0),
    .tree_area            ('0),
    .tree_peak            ('0),
    .line_done            (1'b0),
    .line_done_line       ('0),
    .finished_any         (),
    .finished_line        (),
    .eval_valid           (),
    .eval_line            (),
    .eval_x               (),
    .eval_area            (),
    .eval_xmin            (),
    .eval_xmax            (),
    .eval_defect_area     (),
    .eval_severe_area     (),
    .eval_count           (),
    .eval_peak            (),
    .side_request         (1'b0),
    .side_addr            ('0),
    .side_grant           (),
    .side_data            (),
    .side_line            (),
    .side_bases           (),
    .node_read_enable     (node_read_enable),
    .node_read_addr       (node_read_addr),
    .node_read_data       (node_read_data),
    .node_write_enable    (node_write_enable),
    .node_write_addr      (node_write_addr),
    .node_write_data      (node_write_data),
    .node_write_mask      (node_write_mask),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_addr     (buffer_read_addr),
    .buffer_read_data     (buffer_read_data),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_addr    (buffer_write_addr),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_mask    (buffer_write_mask),
    .stat_run_dropped     (stat_run_dropped),
    .stat_label_exhausted (stat_label_exhausted),
    .stat_saturated       (stat_saturated),
    .stat_open            (),
    .idle                 (core_idle)
  );

  assign stat_idle = core_idle;

  // ==========================================================================
  // Macros and BIST collars
  // ==========================================================================
  labeler_memories u_memories (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .node_read_enable    (node_read_enable),
    .node_read_addr      (node_read_addr),
    .node_read_data      (node_read_data),
    .node_write_enable   (node_write_enable),
    .node_write_addr     (node_write_addr),
    .node_write_data     (node_write_data),
    .node_write_mask     (node_write_mask),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_addr    (buffer_read_addr),
    .buffer_read_data    (buffer_read_data),
    .buffer_write_enable (buffer_write_enable),
    .buffer_write_addr   (buffer_write_addr),
    .buffer_write_data   (buffer_write_data),
    .buffer_write_mask   (buffer_write_mask),
    .bist_en             (bist_en),
    .bist_op             (bist_op),
    .bist_port           (bist_port),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_clear          (bist_clear),
    .bist_inject         (bist_inject),
    .bist_fail           (bist_fail)
  );

endmodule

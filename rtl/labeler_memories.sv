// ============================================================================
// labeler_memories.sv : run buffer, node tables and their BIST collars
// ============================================================================
module labeler_memories
  import labeler_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // ---- Node tables -----------------------------------------------------------------
  input  logic                   node_read_enable,
  input  logic [LABEL_BITS-1:0]  node_read_addr,
  output logic [RECORD_BITS-1:0] node_read_data,
  input  logic [2:0]             node_write_enable,
  input  logic [LABEL_BITS-1:0]  node_write_addr,
  input  logic [RECORD_BITS-1:0] node_write_data,
  input  logic [RECORD_BITS-1:0] node_write_mask,

  // ---- Run buffer ------------------------------------------------------------------
  input  logic                   buffer_read_enable,
  input  logic [8:0]             buffer_read_addr,
  output logic [31:0]            buffer_read_data,
  input  logic                   buffer_write_enable,
  input  logic [8:0]             buffer_write_addr,
  input  logic [31:0]            buffer_write_data,
  input  logic [31:0]            buffer_write_mask,

  // ---- Memory BIST -----------------------------------------------------------------
  input  logic                   bist_en,
  input  logic [1:0]             bist_op,
  input  logic                   bist_port,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  input  logic [3:0]             bist_inject,
  output logic [3:0]             bist_fail
);

  logic        functional;
  logic [3:0]  macro_bist_enable;
  logic [3:0]  a_select;
  logic [3:0]  a_write;
  logic [3:0]  a_read;
  logic [3:0]  b_select;
  logic [3:0]  b_write;
  logic [3:0]  b_read;
  logic [31:0] a_data [4];
  logic [31:0] b_data [4];
  logic [31:0] a_dout [4];
  logic [31:0] b_dout [4];
  logic [8:0]  buffer_a_addr;
  logic [8:0]  buffer_b_addr;
  logic [7:0]  node_a_addr [3];
  logic [7:0]  node_b_addr [3];

  // Functional enables are held low during BIST, so no functional access can
  // reach a macro whose BIST multiplexers are switching.
  assign functional = !bist_en;

  // ==========================================================================
  // Run buffer, BIST_FAIL bit 0
  // ==========================================================================
  bist_collar #(.ADDR_BITS(9)) u_buffer_collar (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .bist_en           (bist_en),
    .bist_op           (bist_op),
    .bist_port         (bist_port),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_inject       (bist_inject[0]),
    .macro_bist_enable (macro_bist_enable[0]),
    .a_select          (a_select[0]),
    .a_write           (a_write[0]),
    .a_read            (a_read[0]),
    .a_addr            (buffer_a_addr),
    .a_data            (a_data[0]),
    .b_select          (b_select[0]),
    .b_write           (b_write[0]),
    .b_read            (b_read[0]),
    .b_addr            (buffer_b_addr),
    .b_data            (b_data[0]),
    .a_dout            (a_dout[0]),
    .b_dout            (b_dout[0]),
    .fail              (bist_fail[0])
  );

  sram_2p_512x32 u_run_buffer (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (buffer_read_enable && functional),
    .read_addr     (buffer_read_addr),
    .read_data     (a_dout[0]),
    .write_enable  (buffer_write_enable && functional),
    .write_addr    (buffer_write_addr),
    .write_data    (buffer_write_data),
    .write_mask    (buffer_write_mask),
    .bist_enable   (macro_bist_enable[0]),
    .bist_a_select (a_select[0]),
    .bist_a_write  (a_write[0]),
    .bist_a_read   (a_read[0]),
    .bist_a_addr   (buffer_a_addr),
    .bist_a_data   (a_data[0]),
    .bist_b_select (b_select[0]),
    .bist_b_write  (b_write[0]),
    .bist_b_read   (b_read[0]),
    .bist_b_addr   (buffer_b_addr),
    .bist_b_data   (b_data[0]),
    .port_b_data   (b_dout[0])
  );

  assign buffer_read_data = a_dout[0];

  // ==========================================================================
  // Node tables, word w at BIST_FAIL bit w + 1
  // ==========================================================================
  for (genvar w = 0; w < 3; w++) begin : g_node
    bist_collar #(.ADDR_BITS(8)) u_collar (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .bist_en           (bist_en),
      .bist_op           (bist_op),
      .bist_port         (bist_port),
      .bist_addr         (bist_addr),
      .bist_data         (bist_data),
      .bist_clear        (bist_clear),
      .bist_inject       (bist_inject[w+1]),
      .macro_bist_enable (macro_bist_enable[w+1]),
      .a_select          (a_select[w+1]),
      .a_write           (a_write[w+1]),
      .a_read            (a_read[w+1]),
      .a_addr            (node_a_addr[w]),
      .a_data            (a_data[w+1]),
      .b_select          (b_select[w+1]),
      .b_write           (b_write[w+1]),
      .b_read            (b_read[w+1]),
      .b_addr            (node_b_addr[w]),
      .b_data            (b_data[w+1]),
      .a_dout            (a_dout[w+1]),
      .b_dout            (b_dout[w+1]),
      .fail              (bist_fail[w+1])
    );

    sram_2p_256x32 u_table (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (node_read_enable && functional),
      .read_addr     (node_read_addr),
      .read_data     (a_dout[w+1]),
      .write_enable  (node_write_enable[w] && functional),
      .write_addr    (node_write_addr),
      .write_data    (node_write_data[32*w +: 32]),
      .write_mask    (node_write_mask[32*w +: 32]),
      .bist_enable   (macro_bist_enable[w+1]),
      .bist_a_select (a_select[w+1]),
      .bist_a_write  (a_write[w+1]),
      .bist_a_read   (a_read[w+1]),
      .bist_a_addr   (node_a_addr[w]),
      .bist_a_data   (a_data[w+1]),
      .bist_b_select (b_select[w+1]),
      .bist_b_write  (b_write[w+1]),
      .bist_b_read   (b_read[w+1]),
      .bist_b_addr   (node_b_addr[w]),
      .bist_b_data   (b_data[w+1]),
      .port_b_data   (b_dout[w+1])
    );

    assign node_read_data[32*w +: 32] = a_dout[w+1];
  end

endmodule

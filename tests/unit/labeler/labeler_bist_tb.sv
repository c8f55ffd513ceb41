// ============================================================================
// labeler_bist_tb.sv : March C- through the collars of one partition
// ============================================================================
`timescale 1ns/1ps
module labeler_bist_tb;
  import labeler_pkg::*;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       bist_en = 1'b0;
  logic [1:0] bist_op = BIST_IDLE;
  logic       bist_port = 1'b0;
  logic [8:0] bist_addr = '0;
  logic       bist_data = 1'b0;
  logic       bist_clear = 1'b0;
  logic [3:0] bist_inject = '0;
  logic [3:0] bist_fail;
  logic [3:0] scan_out;
  logic       run_ready;
  logic       close_valid;
  logic [7:0] close_line;
  logic [10:0] close_x;
  logic [7:0] close_parent;
  logic [15:0] close_area;
  logic [21:0] close_sum;
  logic [7:0] close_peak;
  logic [7:0] prog_line;
  logic [11:0] prog_x;
  logic       stat_run_dropped;
  logic       stat_label_exhausted;
  logic       stat_saturated;
  logic       stat_idle;
  int         errors = 0;
  int         cycles = 0;

  always #5 clk = !clk;

  defect_labeler dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'b0), .scan_out (scan_out),
    .run_valid (1'b0), .run_ready (run_ready), .run_type (2'b0), .run_start (11'd0), .run_end (11'd0),
    .run_sum (19'd0), .run_peak (8'd0), .run_parent (8'd0),
    .close_valid (close_valid), .close_ready (1'b1), .close_line (close_line), .close_x (close_x),
    .close_parent (close_parent), .close_area (close_area), .close_sum (close_sum), .close_peak (close_peak),
    .prog_line (prog_line), .prog_x (prog_x),
    .stat_run_dropped (stat_run_dropped), .stat_label_exhausted (stat_label_exhausted),
    .stat_saturated (stat_saturated), .stat_idle (stat_idle),
    .bist_en (bist_en), .bist_op (bist_op), .bist_port (bist_port), .bist_addr (bist_addr), .bist_data (bist_data),
    .bist_clear (bist_clear), .bist_inject (bist_inject), .bist_fail (bist_fail)
  );

  always @(posedge clk) cycles <= cycles + 1;

  task automatic step(logic [1:0] op, logic port, int addr, logic data);
    @(negedge clk);
    bist_op   = op;
    bist_port = port;
    bist_addr = 9'(addr);
    bist_data = data;
  endtask

  // up or down over 512 addresses: optional read of expect, optional write of value
  task automatic element(bit down, bit port, bit do_read, bit expect_value, bit do_write, bit value);
    for (int i = 0; i < 512; i++) begin
      int addr;
      addr = down ? 511 - i : i;
      if (do_read) step(BIST_READ, port, addr, expect_value);
      if (do_write) step(BIST_WRITE, port, addr, value);
    end
  endtask

  task automatic march(bit port);
    element(0, port, 0, 0, 1, 0);
    element(0, port, 1, 0, 1, 1);
    element(0, port, 1, 1, 1, 0);
    element(1, port, 1, 0, 1, 1);
    element(1, port, 1, 1, 1, 0);
    element(0, port, 1, 0, 0, 0);
  endtask

  task automatic run_bist(logic [3:0] inject, logic [3:0] expected);
    @(negedge clk);
    bist_clear  = 1'b1;
    bist_inject = inject;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_en    = 1'b1;
    @(negedge clk);
    march(1'b0);
    march(1'b1);
    step(BIST_IDLE, 1'b0, 0, 1'b0);
    repeat (4) @(negedge clk);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail !== expected) begin
      $display("ERROR inject %b: fail %b, expected %b", inject, bist_fail, expected);
      errors++;
    end else begin
      $display("inject %b: fail %b as expected", inject, bist_fail);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    run_bist(4'b0000, 4'b0000);
    for (int m = 0; m < 4; m++) begin
      run_bist(4'(1 << m), 4'(1 << m));
    end
    if ($test$plusargs("collide")) begin
      // Same-address read and write on one node table: the wrapper assertion must fire.
      force dut.u_memories.g_node[0].u_table.read_enable  = 1'b1;
      force dut.u_memories.g_node[0].u_table.write_enable = 1'b1;
      force dut.u_memories.g_node[0].u_table.read_addr    = 8'd5;
      force dut.u_memories.g_node[0].u_table.write_addr   = 8'd5;
      repeat (2) @(posedge clk);
      release dut.u_memories.g_node[0].u_table.read_enable;
      release dut.u_memories.g_node[0].u_table.write_enable;
      release dut.u_memories.g_node[0].u_table.read_addr;
      release dut.u_memories.g_node[0].u_table.write_addr;
    end
    $display("BIST cycles per run about %0d", 2 * (512 * 10));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

endmodule

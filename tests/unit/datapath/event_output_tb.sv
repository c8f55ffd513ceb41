// ============================================================================
// event_output_tb.sv : unit testbench of the event queue and event port
// ============================================================================
`timescale 1ns/1ps

module event_output_tb;
  import labeler_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              port_rst_n = 1'b0;
  logic              test_mode = 1'b0;
  logic              event_load = 1'b0;
  logic              event_valid = 1'b0;
  logic [X_BITS-1:0] event_xmin = '0;
  logic [X_BITS-1:0] event_xmax = '0;
  logic              eclk;
  logic              estb;
  logic [11:0]       ed;
  logic              cnt_events_dropped;
  logic              idle;

  event_output dut (.*);

  always #4.348 clk = !clk;

  int unsigned errors = 0;
  int unsigned sent = 0;
  int unsigned received = 0;
  int unsigned dropped = 0;
  int unsigned worst_wait = 0;
  logic [2*X_BITS-1:0] in_flight [$];

  // ---- Phase rule ------------------------------------------------------------
  logic        eclk_before;
  logic        estb_before;
  logic [11:0] ed_before;

  // Checked only once reset has acted on the port registers
  logic        reset_acted = 1'b0;

  always @(posedge clk) begin
    eclk_before = eclk;
    estb_before = estb;
    ed_before   = ed;
    #1;
    if (!reset_acted) begin
      reset_acted = !port_rst_n;
    end else if ({estb, ed} != {estb_before, ed_before} && !(eclk_before && !eclk)) begin
      $display("FAIL: ED/ESTB changed at %t without an ECLK falling edge", $time);
      errors++;
    end
    if (reset_acted && !port_rst_n && (eclk || estb || ed != '0)) begin
      $display("FAIL: port not idle in reset at %t", $time);
      errors++;
    end
    if (cnt_events_dropped)
      dropped++;
  end

  // ---- Receiver ----------------------------------------------------------------
  logic              have_first = 1'b0;
  logic              reset_window = 1'b0;
  logic [X_BITS-1:0] first_xmin;

  always @(posedge eclk) begin
    if (estb && ed[11]) begin
      if (have_first) begin
        $display("FAIL: two first beats in a row at %t", $time);
        errors++;
      end
      have_first = 1'b1;
      first_xmin = ed[X_BITS-1:0];
    end else if (estb) begin
      if (!have_first) begin
        $display("FAIL: second beat without a first at %t", $time);
        errors++;
      end else begin
        received++;
        // Events are a subsequence of those sent: skip the dropped ones.
        while (in_flight.size() != 0 && in_flight[0] != {first_xmin, ed[X_BITS-1:0]})
          void'(in_flight.pop_front());
        if (in_flight.size() == 0 && !reset_window) begin
          $display("FAIL: event %0d..%0d not sent or out of order", first_xmin, ed[X_BITS-1:0]);
          errors++;
        end else if (in_flight.size() != 0) begin
          void'(in_flight.pop_front());
        end
      end
      have_first = 1'b0;
    end else begin
      if (have_first && !reset_window) begin
        $display("FAIL: event cut after its first beat at %t", $time);
        errors++;
      end
      if (ed != '0) begin
        $display("FAIL: ED not zero while idle at %t", $time);
        errors++;
      end
      have_first = 1'b0;
    end
  end

  // ---- Stimulus helpers -----------------------------------------------------------
  task automatic send(input logic [X_BITS-1:0] xmin, input logic [X_BITS-1:0] xmax);
    @(negedge clk);
    event_load  = 1'b1;
    event_valid = 1'b1;
    event_xmin  = xmin;
    event_xmax  = xmax;
    in_flight.push_back({xmin, xmax});
    sent++;
    @(negedge clk);
    event_load  = 1'b0;
    event_valid = 1'b0;
  endtask

  // A record that is not rejected writes the free queue slot and must not show.
  task automatic pass_record();
    @(negedge clk);
    event_load  = 1'b1;
    event_valid = 1'b0;
    event_xmin  = X_BITS'($urandom);
    event_xmax  = X_BITS'($urandom);
    @(negedge clk);
    event_load  = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (!idle && cycles < 10000) begin
      @(posedge clk);
      cycles++;
    end
    if (!idle) begin
      $display("FAIL: not idle");
      errors++;
    end
  endtask

  // An isolated event must start at the first ECLK falling edge after it.
  task automatic isolated(input logic [X_BITS-1:0] xmin, input logic [X_BITS-1:0] xmax);
    int edges;
    @(negedge clk);
    event_load  = 1'b1;
    event_valid = 1'b1;
    event_xmin  = xmin;
    event_xmax  = xmax;
    in_flight.push_back({xmin, xmax});
    sent++;
    edges = 0;
    do begin
      @(posedge clk);
      #1;
      event_load  = 1'b0;
      event_valid = 1'b0;
      edges++;
    end while (!estb && edges < 8);
    if (edges > worst_wait)
      worst_wait = edges;
    if (edges > 2 || ed != {1'b1, xmin}) begin
      $display("FAIL: isolated event started after %0d edges with ED %h", edges, ed);
      errors++;
    end
  endtask

  // ---- Test sequence ------------------------------------------------------------------
  initial begin
    repeat (4) @(posedge clk);
    port_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Isolated events at both ECLK phases
    for (int trial = 0; trial < 40; trial++) begin
      isolated(X_BITS'($urandom), X_BITS'($urandom));
      repeat ($urandom_range(6, 9)) @(posedge clk);
    end
    wait_idle();

    // Back-to-back events with no idle period, and records that pass between them
    for (int trial = 0; trial < 20; trial++) begin
      send(X_BITS'($urandom), X_BITS'($urandom));
      if ($urandom_range(0, 2) == 0)
        pass_record();
    end
    wait_idle();
    if (dropped != 0) begin
      $display("FAIL: %0d events dropped below the queue size", dropped);
      errors++;
    end

    // Burst of one record per cycle, most of them rejects: the queue fills and drops
    @(negedge clk);
    for (int trial = 0; trial < 200; trial++) begin
      event_load  = 1'b1;
      event_valid = $urandom_range(0, 4) != 0;
      event_xmin  = X_BITS'($urandom);
      event_xmax  = X_BITS'($urandom);
      if (event_valid) begin
        in_flight.push_back({event_xmin, event_xmax});
        sent++;
      end
      @(negedge clk);
    end
    event_load  = 1'b0;
    event_valid = 1'b0;
    wait_idle();
    repeat (8) @(posedge clk);
    if (received + dropped != sent || dropped == 0) begin
      $display("FAIL: sent %0d, received %0d, dropped %0d", sent, received, dropped);
      errors++;
    end

    // Datapath reset in the middle of an event and with a full queue
    for (int trial = 0; trial < 40; trial++)
      send(X_BITS'($urandom), X_BITS'($urandom));
    repeat ($urandom_range(3, 40)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    reset_window = 1'b1;
    in_flight.delete();
    repeat (3) @(posedge clk);
    #1;
    if (estb) begin
      $display("FAIL: ESTB still high two cycles into the datapath reset");
      errors++;
    end
    repeat (13) @(negedge clk);
    rst_n = 1'b1;
    reset_window = 1'b0;
    if (!eclk && !eclk_before) begin
      $display("FAIL: ECLK stopped during the datapath reset");
      errors++;
    end

    // First event in the first cycle after the reset
    isolated(11'd5, 11'd2047);
    wait_idle();
    repeat (8) @(posedge clk);
    if (in_flight.size() != 0) begin
      $display("FAIL: %0d events still expected", in_flight.size());
      errors++;
    end

    $display("sent %0d, received %0d, dropped %0d, isolated start within %0d edges", sent,
             received, dropped, worst_wait);
    if (errors == 0)
      $display("PASS event_output_tb");
    else
      $display("FAIL event_output_tb: %0d errors", errors);
    $finish;
  end

endmodule

// ============================================================================
// tree_manager_queue.sv : two-entry close queue with bypass when empty
// ============================================================================
module tree_manager_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [WIDTH-1:0] storage [2];
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       count;
  logic             awake;
  logic             push;
  logic             stored_pop;
  logic             offered;

  // The port refuses transfers while the queue is in reset. An empty queue
  // shows its input as the head, so a close can be sent in the cycle it
  // arrives, and it is stored only when it is not taken at once.
  assign in_ready   = awake && count != 2'd2;
  assign head_valid = count != 2'd0 || (in_valid && awake);
  assign head_data  = count != 2'd0 ? storage[read_pointer] : in_data;
  assign stored_pop = pop && count != 2'd0;
  assign push       = in_valid && in_ready && !(pop && count == 2'd0);
  assign offered    = in_valid && count != 2'd2;

  // Each entry has its own clock gate in place of an enable multiplexer on
  // every bit. The free entry at the write pointer loads any offered input,
  // whether it is pushed or taken at once, so the gate enable comes from the
  // count register and not through the pop decision downstream.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (offered && write_pointer == 1'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign storage[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake         <= 1'b0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      count         <= 2'd0;
    end else begin
      awake <= 1'b1;
      if (push)
        write_pointer <= !write_pointer;
      if (stored_pop)
        read_pointer <= !read_pointer;
      count <= count + 2'(push) - 2'(stored_pop);
    end
  end

endmodule

// ============================================================================
// tree_manager_queue.sv : two-entry close queue of the tree manager
// ============================================================================
module tree_manager_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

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

  // The port refuses transfers while the queue is in reset.
  assign in_ready   = awake && count != 2'd2;
  assign push       = in_valid && in_ready;
  assign head_valid = count != 2'd0;
  assign head_data  = storage[read_pointer];

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= in_data;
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
      if (pop && head_valid)
        read_pointer <= !read_pointer;
      count <= count + 2'(push) - 2'(pop && head_valid);
    end
  end

endmodule

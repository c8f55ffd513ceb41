// ============================================================================
// pixel_fifo.sv : 16-entry Gray-pointer FIFO from PCLK to CLK
// ============================================================================
module pixel_fifo #(
  parameter int WIDTH = 10
) (
  // ---- Write side (PCLK) ---------------------------------------------------
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_open,

  // ---- Read side (CLK) -----------------------------------------------------
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic             read_running,
  output logic             read_lost
);

  localparam int ADDRESS_BITS = 4;
  localparam int DEPTH        = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef enum logic [1:0] {
    WRITE_DOWN,
    WRITE_ARMED,
    WRITE_SETTLE,
    WRITE_UP
  } write_state_t;

  typedef enum logic [1:0] {
    READ_DOWN,
    READ_FLUSH,
    READ_WAIT,
    READ_RUN
  } read_state_t;

  logic [WIDTH-1:0]        storage [DEPTH];

  write_state_t            write_state;
  write_state_t            write_next;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    reader_up_synced;
  logic                    reader_waiting_synced;
  logic                    write_push;
  logic                    write_clear;

  read_state_t             read_state;
  read_state_t             read_next;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    writer_up_synced;
  logic                    reader_up;
  logic                    reader_waiting;
  logic                    read_pop;
  logic                    read_clear;

  // ==========================================================================
  // Session handshake
  // ==========================================================================

  // The reader flushes as soon as the writer drops and then waits. The
  // writer clears its pointer when it sees the reader wait and opens two
  // cycles later, so a reset of either side clears both pointers. The two
  // cycles let the cleared pointer pass its synchronizer before the open
  // state does, even when a bit of either resolves a cycle late.
  always_comb begin
    write_next = write_state;
    case (write_state)
      WRITE_DOWN: begin
        if (reader_waiting_synced)
          write_next = WRITE_ARMED;
      end
      WRITE_ARMED: begin
        write_next = WRITE_SETTLE;
      end
      WRITE_SETTLE: begin
        write_next = WRITE_UP;
      end
      default: begin
        if (!reader_up_synced)
          write_next = WRITE_DOWN;
      end
    endcase
  end

  // Every signal that crosses is a flop of its own, never a state decode.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_state <= WRITE_DOWN;
      write_open  <= 1'b0;
    end else begin
      write_state <= write_next;
      write_open  <= write_next == WRITE_UP;
    end
  end

  always_comb begin
    read_next = read_state;
    case (read_state)
      READ_DOWN: begin
        if (!writer_up_synced)
          read_next = READ_WAIT;
      end
      READ_FLUSH: begin
        read_next = READ_WAIT;
      end
      READ_WAIT: begin
        if (writer_up_synced)
          read_next = READ_RUN;
      end
      default: begin
        if (!writer_up_synced)
          read_next = READ_FLUSH;
      end
    endcase
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_state     <= READ_DOWN;
      reader_up      <= 1'b0;
      reader_waiting <= 1'b0;
    end else begin
      read_state     <= read_next;
      reader_up      <= read_next != READ_DOWN;
      reader_waiting <= read_next == READ_WAIT;
    end
  end

  assign read_running = read_state == READ_RUN;
  assign read_lost    = read_state == READ_FLUSH;

  sync_2ff #(.WIDTH(2)) u_sync_reader (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     ({reader_up, reader_waiting}),
    .q     ({reader_up_synced, reader_waiting_synced})
  );

  sync_2ff #(.WIDTH(1)) u_sync_writer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_open),
    .q     (writer_up_synced)
  );

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  // The write pointer has no reset of its own. A reset of the PCLK side only
  // closes the session, and the pointer is cleared once the reader has
  // flushed, so the reader never sees it jump while it is still reading.
  assign write_clear = write_state == WRITE_DOWN && reader_waiting_synced;
  assign write_full  = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                     read_gray_synced[POINTER_BITS-3:0]};
  assign write_push = write_open && write_enable && !write_full;
  assign write_binary_next = write_binary + POINTER_BITS'(1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push)
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
  end

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  assign read_clear       = read_lost || (read_running && !writer_up_synced);
  assign read_empty       = read_gray == write_gray_synced;
  assign read_pop         = read_running && read_enable && !read_empty;
  assign read_binary_next = read_binary + POINTER_BITS'(1);
  assign read_data        = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule

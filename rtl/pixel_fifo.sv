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
  input  logic             read_stop,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic             read_running,
  output logic             read_draining,
  output logic             read_lost
);

  localparam int ADDRESS_BITS = 4;
  localparam int DEPTH        = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_CLEAR,
    WRITE_OPEN
  } write_state_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_RUN,
    READ_LOST,
    READ_DRAIN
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
  logic                    writer_open_synced;
  logic                    writer_open_last;
  logic                    writer_closed;
  logic                    drained;
  logic                    reader_up;
  logic                    reader_waiting;
  logic                    read_popping;
  logic                    read_pop;
  logic                    read_clear;

  // ==========================================================================
  // Session handshake
  // ==========================================================================

  // Four phases: the reader raises reader_waiting with its pointer cleared,
  // the writer clears its own pointer and opens one edge later, the reader
  // drops reader_up to end the session, and the writer closes. The reader
  // raises reader_waiting again only after it has seen write_open low and
  // has read every word up to the writer's final pointer, so the writer
  // clears its pointer only while nobody reads.
  always_comb begin
    write_next = write_state;
    case (write_state)
      WRITE_IDLE: begin
        if (reader_waiting_synced)
          write_next = WRITE_CLEAR;
      end
      WRITE_CLEAR: begin
        write_next = WRITE_OPEN;
      end
      default: begin
        if (!reader_up_synced)
          write_next = WRITE_IDLE;
      end
    endcase
  end

  // Every signal that crosses is a flop of its own, never a state decode.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_state <= WRITE_IDLE;
      write_open  <= 1'b0;
    end else begin
      write_state <= write_next;
      write_open  <= write_next == WRITE_OPEN;
    end
  end

  // The read side is reset only when both sides are (read_rst_n), so that
  // it never forgets a session that the writer may still hold open. A
  // datapath reset comes in as read_stop. It ends the session, and the words
  // still to come from the writer are read and discarded until write_open
  // has been low for two cycles, which covers a last write on the closing
  // edge whose pointer bit resolves a cycle late. When a writer reset closes
  // the session instead, the words already written are delivered and the
  // line is then cut (READ_LOST).
  assign writer_closed = !writer_open_synced && !writer_open_last;
  assign drained       = writer_closed && read_empty;

  always_comb begin
    read_next = read_state;
    case (read_state)
      READ_IDLE: begin
        if (!read_stop && writer_closed)
          read_next = READ_REQUEST;
      end
      // READ_RUN lasts at least a cycle even under read_stop, so that
      // reader_waiting falls before reader_up and the writer, once closed,
      // never takes a stale request.
      READ_REQUEST: begin
        if (writer_open_synced)
          read_next = READ_RUN;
      end
      READ_RUN: begin
        if (read_stop)
          read_next = READ_DRAIN;
        else if (drained)
          read_next = READ_LOST;
      end
      READ_LOST: begin
        read_next = READ_IDLE;
      end
      default: begin
        if (drained)
          read_next = READ_IDLE;
      end
    endcase
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_state       <= READ_IDLE;
      reader_up        <= 1'b0;
      reader_waiting   <= 1'b0;
      read_running     <= 1'b0;
      read_draining    <= 1'b0;
      read_popping     <= 1'b0;
      writer_open_last <= 1'b0;
    end else begin
      read_state       <= read_next;
      reader_up        <= read_next == READ_REQUEST || read_next == READ_RUN;
      reader_waiting   <= read_next == READ_REQUEST;
      read_running     <= read_next == READ_RUN;
      read_draining    <= read_next == READ_DRAIN;
      read_popping     <= read_next == READ_RUN || read_next == READ_DRAIN;
      writer_open_last <= writer_open_synced;
    end
  end

  // read_stop comes from the datapath reset tree, so it only steers the next
  // state, and a word read in the first cycle of the reset is counted by the
  // intake.
  assign read_lost = read_state == READ_LOST;

  // A writer reset alone leaves the writer idle until it sees a fresh
  // request, so it never clears its pointer under a reader that still reads.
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
    .q     (writer_open_synced)
  );

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  // The write pointer has no reset of its own. A reset of the PCLK side only
  // closes the session, and the pointer is cleared on a request, when the
  // reader has read out the old session and cleared its own pointer.
  assign write_clear = write_next == WRITE_CLEAR;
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

  assign read_clear       = read_next == READ_IDLE;
  assign read_empty       = read_gray == write_gray_synced;
  assign read_pop         = read_popping && read_enable && !read_empty;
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

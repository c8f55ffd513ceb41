// ============================================================================
// spi_port.sv : SPI mode 0 slave with toggle crossing to CLK
// ============================================================================
module spi_port
  import ccl_pkg::*;
(
  // ---- SPI pins, SCK domain -----------------------------------------------
  input  logic        sck,
  input  logic        pin_reset_n,
  input  logic        test_mode,
  input  logic        csn,
  input  logic        mosi,
  output logic        miso,

  // ---- Register bus, CLK domain -------------------------------------------
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_write,
  output logic [6:0]  bus_address,
  output logic [15:0] bus_write_data,
  input  logic [15:0] bus_read_data
);

  // ==========================================================================
  // SCK domain
  // ==========================================================================

  logic        reset_seen;
  logic        reset_seen_clear_n;
  logic        frame_reset_n;
  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic [7:0]  command;
  logic        frame_write;
  logic        command_done;
  logic        frame_done;
  logic        miso_next;
  logic        miso_fall;
  logic        miso_rise;

  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;

  logic        ack_toggle;
  logic        ack_synced;
  logic        ack_seen;
  logic [15:0] read_capture;
  logic [15:0] read_hold;

  // ---- Frame reset --------------------------------------------------------
  // RSTN sets reset_seen and only CSN high clears it, so a frame that RSTN
  // cuts, or that starts while RSTN is low, stays in reset until CSN rises.
  // The frame logic is then released by CSN falling alone, while SCK is low,
  // and never by RSTN. The flag is a kit flip-flop with both set and clear,
  // because synthesis builds that function from a latch and two flip-flops.
  assign reset_seen_clear_n = test_mode | ~csn;

  sg13g2_sdfbbp_1 u_reset_seen (
    .CLK     (sck),
    .D       (reset_seen),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (pin_reset_n),
    .RESET_B (reset_seen_clear_n),
    .Q       (reset_seen),
    .Q_N     ()
  );

  // In test mode only RSTN resets the frame, so the chains through it do not
  // depend on CSN.
  assign frame_reset_n = test_mode ? pin_reset_n : ~(csn | reset_seen);

  // RSTN may rise next to an SCK edge. The registers that it releases keep
  // their reset values only while the frame logic and the CLK side are held.
  always_ff @(posedge pin_reset_n) begin
    assert (test_mode || ((csn || reset_seen) && !ack_toggle));
  end

  // ---- Frame shifter ------------------------------------------------------
  assign command       = {shift_in[6:0], mosi};
  assign command_done  = bit_count == 6'(SPI_COMMAND_BITS - 1);
  assign frame_done    = bit_count == 6'(SPI_FRAME_BITS - 1);

  always_ff @(posedge sck or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      bit_count   <= '0;
      shift_in    <= '0;
      frame_write <= 1'b0;
    end else begin
      shift_in <= {shift_in[13:0], mosi};
      if (bit_count != 6'(SPI_FRAME_BITS))
        bit_count <= bit_count + 6'd1;
      if (command_done)
        frame_write <= command[7];
    end
  end

  // ---- Requests, held until the next frame --------------------------------
  // Reset by RSTN alone: CSN rises right after the last bit, while the CLK
  // side is still taking the request.
  always_ff @(posedge sck or negedge pin_reset_n) begin
    if (!pin_reset_n) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      if (command_done) begin
        request_write   <= command[7];
        request_address <= command[6:0];
      end
      if (command_done && !command[7])
        request_toggle <= ~request_toggle;
      if (frame_done && frame_write) begin
        request_data   <= {shift_in, mosi};
        request_toggle <= ~request_toggle;
      end
    end
  end

  // ---- Read data return ---------------------------------------------------
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (sck),
    .rst_n (pin_reset_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  always_ff @(posedge sck or negedge pin_reset_n) begin
    if (!pin_reset_n) begin
      ack_seen  <= 1'b0;
      read_hold <= '0;
    end else begin
      ack_seen <= ack_synced;
      if (ack_synced != ack_seen)
        read_hold <= read_capture;
    end
  end

  // ---- MISO on the falling edge -------------------------------------------
  // In test mode sck is CLK, so this flip-flop takes the falling edge of CLK
  // and must lead its scan chain, ahead of every rising-edge flip-flop.
  always_comb begin
    miso_next = 1'b0;
    if (bit_count >= 6'(SPI_COMMAND_BITS) && bit_count < 6'(SPI_DATA_START))
      miso_next = SPI_STATUS[3'd7 - bit_count[2:0]];
    else if (bit_count >= 6'(SPI_DATA_START) && bit_count < 6'(SPI_FRAME_BITS) && !frame_write)
      miso_next = read_hold[4'(SPI_FRAME_BITS - 1) - bit_count[3:0]];
  end

  always_ff @(negedge sck or negedge frame_reset_n) begin
    if (!frame_reset_n)
      miso_fall <= 1'b0;
    else
      miso_fall <= miso_next;
  end

  // ---- MISO in test mode ----------------------------------------------------
  // The tester samples every output 12 ns before the rising edge of CLK. From
  // the falling edge that leaves under 8 ns for the clock tree, the flip-flop
  // and the output pad into 10 pF, which the slow corner does not meet. In
  // test mode MISO therefore leaves a rising-edge copy of the falling-edge
  // register, one half cycle later; in functional mode it is the falling-edge
  // register itself, as SPI mode 0 wants.
  always_ff @(posedge sck or negedge pin_reset_n) begin
    if (!pin_reset_n)
      miso_rise <= 1'b0;
    else
      miso_rise <= miso_fall;
  end

  assign miso = test_mode ? miso_rise : miso_fall;

  // ==========================================================================
  // CLK domain
  // ==========================================================================

  logic request_synced;
  logic bus_read;
  logic request_seen;
  logic request_taken;

  // ---- Request toggle, tracked through reset ------------------------------
  // The toggle crossing runs through the CLK reset and only the bus cycle is
  // held off. SCK is idle while RSTN is low, so request_toggle may keep its
  // power-up value into the first frame, and a reset copy of it would see
  // that value as a request.
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  assign request_taken = request_synced != request_seen;

  // ---- Request into bus cycle ---------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write      <= 1'b0;
      bus_read       <= 1'b0;
      bus_address    <= '0;
      bus_write_data <= '0;
    end else begin
      bus_write    <= request_taken & request_write;
      bus_read     <= request_taken & ~request_write;
      if (request_taken) begin
        bus_address    <= request_address;
        bus_write_data <= request_data;
      end
    end
  end

  // ---- Read capture and acknowledge ---------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
      ack_toggle   <= 1'b0;
    end else if (bus_read) begin
      read_capture <= bus_read_data;
      ack_toggle   <= ~ack_toggle;
    end
  end

endmodule

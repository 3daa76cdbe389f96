// SPI mode 0 slave with the SCK side of the request and acknowledge crossing.
module spi_slave (
  input  logic         core_clk,
  input  logic         spi_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         write_toggle,
  output logic         read_toggle,
  output logic         pop_toggle,
  output logic [6:0]   request_address,
  output logic [31:0]  request_data,
  input  logic         acknowledge_toggle,
  input  logic [127:0] read_data
);

  localparam logic [6:0] REPORT_ADDRESS = 7'h10;

  logic         frame_rst_n;
  logic         cs_high_meta_q;
  logic         cs_high_q;
  logic         frame_blocked_q;     // spi_cs_n was low as the core reset ended
  logic [7:0]   bit_count;          // SCK rises so far in the frame, held at 144
  logic [6:0]   command_shift;
  logic         read_frame;
  logic [127:0] shift_out;
  logic         acknowledge_sync;
  logic         command_rise;
  logic         load_rise;
  logic         data_rise;
  logic         write_rise;
  logic         pop_rise;
  logic         read_ready;

  // FRAME BLOCK
  // A frame whose spi_cs_n fell while rst_n was low must not be parsed from
  // its middle, so the frame logic stays clear until spi_cs_n has been high.
  // These flops sample spi_cs_n through the core reset and have no reset.
  // The synchronizer is as deep as the core reset's, so a frame whose
  // spi_cs_n falls after rst_n rises is never blocked.
  always_ff @(posedge core_clk) begin
    cs_high_meta_q <= spi_cs_n;
    cs_high_q <= cs_high_meta_q;
    if (!core_rst_n) begin
      frame_blocked_q <= !cs_high_q;
    end else if (cs_high_q) begin
      frame_blocked_q <= 1'b0;
    end
  end

  // FRAME RESET
  // The frame logic is cleared while spi_cs_n is high and released by its
  // falling edge, because SCK idles between frames and could not release a
  // synchronizer. Test mode blocks the chip-select clear so that scan shift
  // does not clear these flops.
  assign frame_rst_n = core_rst_n && (test_mode || (!spi_cs_n && !frame_blocked_q));

  // BIT POSITIONS
  assign command_rise = bit_count == 8'd7;
  assign load_rise = bit_count == 8'd15;
  assign data_rise = bit_count >= 8'd8 && bit_count <= 8'd39 && !read_frame;
  assign write_rise = bit_count == 8'd39 && !read_frame;
  assign pop_rise = bit_count == 8'd143 && read_frame && request_address == REPORT_ADDRESS;

  // READ DATA HANDSHAKE
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (spi_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign read_ready = read_frame && acknowledge_sync == read_toggle;

  // FRAME LOGIC
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      command_shift <= '0;
      read_frame <= 1'b0;
      shift_out <= '0;
    end else begin
      if (bit_count != 8'd144) begin
        bit_count <= bit_count + 8'd1;
      end
      if (bit_count < 8'd7) begin
        command_shift <= {command_shift[5:0], spi_mosi};
      end
      if (command_rise) begin
        read_frame <= command_shift[6];
      end
      if (load_rise && read_ready) begin
        shift_out <= read_data;
      end else begin
        shift_out <= {shift_out[126:0], 1'b0};
      end
    end
  end

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= shift_out[127];
    end
  end

  // REQUESTS
  // Toggles and held words sit outside the chip-select clear, so a write whose
  // frame ends right after its 40th rise still completes in the core domain.
  always_ff @(posedge spi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_address <= '0;
      request_data <= '0;
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
      pop_toggle <= 1'b0;
    end else begin
      if (command_rise) begin
        request_address <= {command_shift[5:0], spi_mosi};
      end
      if (command_rise && command_shift[6]) begin
        read_toggle <= !read_toggle;
      end
      if (data_rise) begin
        request_data <= {request_data[30:0], spi_mosi};
      end
      if (write_rise) begin
        write_toggle <= !write_toggle;
      end
      if (pop_rise) begin
        pop_toggle <= !pop_toggle;
      end
    end
  end

endmodule

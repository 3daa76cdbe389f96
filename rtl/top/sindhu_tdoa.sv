// Sindhu-TDOA chip top with its pad ring.
module sindhu_tdoa (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        adc_clk,
  input  wire [29:0] adc_data,
  input  wire        spi_cs_n,
  input  wire        spi_sck,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        strobe_pd,
  output wire        strobe_sfd,
  output wire        irq,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // Core side of the pads
  logic        core_clk_in;
  logic        rst_n_in;
  logic        adc_clk_in;
  logic [29:0] adc_data_in;
  logic        spi_cs_n_in;
  logic        spi_sck_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        strobe_pd_out;
  logic        strobe_sfd_out;
  logic        irq_out;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [3:0]  scan_in_in;
  logic [3:0]  scan_out_out;

  // Clocks and resets
  logic        adc_clock;
  logic        spi_clock;
  logic        core_rst_n;
  logic        rx_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic        adc_rst_n;        // also data into the FIFO read side's release
  /* verilator lint_on SYNCASYNCNET */
  logic        fifo_read_rst_n;

  // ADC path
  logic [29:0] adc_word;
  logic        adc_word_valid;
  logic [29:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_read;
  logic        fifo_overflow;
  logic        beat_valid;
  logic [23:0] beat_data;

  // Host and receiver
  logic        rx_enable;
  logic        rx_reset;
  logic        reg_write;
  logic        reg_read;
  logic [4:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        result_valid;
  logic        result_ready;
  logic [15:0] result_seq;
  logic [39:0] result_time;
  logic [31:0] result_quality;
  logic        time_lost;
  logic        rx_strobe_pd;
  logic        rx_strobe_sfd;
  logic        host_irq;

  // NORTH PADS
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_in)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_in)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_out)
  );

  sg13g2_IOPadOut30mA u_pad_strobe_pd (
    .pad (strobe_pd),
    .c2p (strobe_pd_out)
  );

  sg13g2_IOPadOut30mA u_pad_strobe_sfd (
    .pad (strobe_sfd),
    .c2p (strobe_sfd_out)
  );

  sg13g2_IOPadOut30mA u_pad_irq (
    .pad (irq),
    .c2p (irq_out)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_in)
  );

  // EAST PADS
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan_in
    sg13g2_IOPadIn u_pad (
      .pad (scan_in[i]),
      .p2c (scan_in_in[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan_out
    sg13g2_IOPadOut16mA u_pad (
      .pad (scan_out[i]),
      .c2p (scan_out_out[i])
    );
  end

  // SOUTH AND WEST PADS
  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_in)
  );

  for (genvar i = 0; i < 30; i++) begin : g_pad_adc_data
    sg13g2_IOPadIn u_pad (
      .pad (adc_data[i]),
      .p2c (adc_data_in[i])
    );
  end

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_6 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_6 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .core_clk        (core_clk_in),
    .adc_clk_pad     (adc_clk_in),
    .spi_sck_pad     (spi_sck_in),
    .rst_n           (rst_n_in),
    .test_mode       (test_mode_in),
    .rx_enable       (rx_enable),
    .rx_reset        (rx_reset),
    .adc_clk         (adc_clock),
    .spi_clk         (spi_clock),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .adc_rst_n       (adc_rst_n),
    .fifo_read_rst_n (fifo_read_rst_n)
  );

  // ADC PATH
  adc_capture u_adc_capture (
    .adc_clk    (adc_clock),
    .adc_rst_n  (adc_rst_n),
    .adc_data   (adc_data_in),
    .word       (adc_word),
    .word_valid (adc_word_valid)
  );

  adc_fifo u_adc_fifo (
    .adc_clk    (adc_clock),
    .adc_rst_n  (adc_rst_n),
    .write      (adc_word_valid),
    .write_data (adc_word),
    .core_clk   (core_clk_in),
    .read_rst_n (fifo_read_rst_n),
    .read       (fifo_read),
    .read_data  (fifo_data),
    .empty      (fifo_empty),
    .overflow   (fifo_overflow)
  );

  gearbox u_gearbox (
    .core_clk   (core_clk_in),
    .rst_n      (fifo_read_rst_n),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_data),
    .fifo_read  (fifo_read),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  // RECEIVER
  rx_core u_rx_core (
    .core_clk       (core_clk_in),
    .rst_n          (core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .scan_en        (scan_en_in),
    .test_mode      (test_mode_in),
    .scan_in        (scan_in_in),
    .scan_out       (scan_out_out),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_seq     (result_seq),
    .result_time    (result_time),
    .result_quality (result_quality),
    .time_lost      (time_lost),
    .strobe_pd      (rx_strobe_pd),
    .strobe_sfd     (rx_strobe_sfd)
  );

  // HOST UNIT
  host_unit u_host (
    .core_clk       (core_clk_in),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .test_mode      (test_mode_in),
    .scan_en        (scan_en_in),
    .spi_clk        (spi_clock),
    .spi_cs_n       (spi_cs_n_in),
    .spi_mosi       (spi_mosi_in),
    .spi_miso       (spi_miso_out),
    .rx_enable      (rx_enable),
    .rx_reset       (rx_reset),
    .fifo_overflow  (fifo_overflow),
    .rx_in_reset    (!rx_rst_n),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_seq     (result_seq),
    .result_time    (result_time),
    .result_quality (result_quality),
    .time_lost      (time_lost),
    .irq            (host_irq)
  );

  // OUTPUT REGISTERS
  // rx_core's strobes go straight into these registers because the strobe latency
  // budget has no spare stage.
  always_ff @(posedge core_clk_in or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_pd_out <= 1'b0;
      strobe_sfd_out <= 1'b0;
      irq_out <= 1'b0;
    end else begin
      strobe_pd_out <= rx_strobe_pd;
      strobe_sfd_out <= rx_strobe_sfd;
      irq_out <= host_irq;
    end
  end

endmodule

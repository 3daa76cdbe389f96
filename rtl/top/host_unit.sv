// Host side of the chip: SPI slave, register file, tracker and report queue.
module host_unit (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,          // no clock gate in this unit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        rx_enable,
  output logic        rx_reset,
  input  logic        fifo_overflow,
  input  logic        rx_in_reset,
  output logic        reg_write,
  output logic        reg_read,
  output logic [4:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [15:0] result_seq,
  input  logic [39:0] result_time,
  input  logic [31:0] result_quality,
  input  logic        time_lost,
  output logic        irq
);

  // SPI crossing
  logic         write_toggle;
  logic         read_toggle;
  logic         pop_toggle;
  logic [6:0]   request_address;
  logic [31:0]  request_data;
  logic         acknowledge_toggle;
  logic [127:0] read_data;

  // Registers
  logic         local_write;
  logic [31:0]  local_value;
  logic [39:0]  beacon_local;
  logic [39:0]  beacon_master;
  logic         beacon_start;
  logic         receiver_disabled;
  logic         local_time_lost;
  logic [7:0]   beacon_limit;
  logic         beacon_rejected;
  logic         update_busy;
  logic [39:0]  offset;
  logic [31:0]  drift;
  logic [7:0]   beacon_count;

  // Queue
  logic         push_valid;
  logic         push_ready;
  logic [127:0] push_report;
  logic         pop;
  logic         head_valid;
  logic [127:0] head;
  logic [8:0]   queue_count;
  logic         queue_filled;

  // SPI DOMAIN
  spi_slave u_spi_slave (
    .core_clk           (core_clk),
    .spi_clk            (spi_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .write_toggle       (write_toggle),
    .read_toggle        (read_toggle),
    .pop_toggle         (pop_toggle),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  // CORE DOMAIN
  spi_bridge u_spi_bridge (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .write_toggle       (write_toggle),
    .read_toggle        (read_toggle),
    .pop_toggle         (pop_toggle),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .local_write        (local_write),
    .local_value        (local_value),
    .head_valid         (head_valid),
    .head               (head),
    .pop                (pop),
    .update_busy        (update_busy),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata)
  );

  reg_file u_reg_file (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .write_enable      (local_write),
    .address           (request_address),
    .write_data        (request_data),
    .read_value        (local_value),
    .rx_in_reset       (rx_in_reset),
    .rx_enable         (rx_enable),
    .rx_reset          (rx_reset),
    .fifo_overflow     (fifo_overflow),
    .time_lost         (time_lost),
    .beacon_rejected   (beacon_rejected),
    .queue_filled      (queue_filled),
    .queue_count       (queue_count),
    .offset            (offset),
    .drift             (drift),
    .beacon_count      (beacon_count),
    .beacon_local      (beacon_local),
    .beacon_master     (beacon_master),
    .beacon_start      (beacon_start),
    .receiver_disabled (receiver_disabled),
    .beacon_limit      (beacon_limit),
    .irq               (irq)
  );

  // RECEIVE PATH
  // Disabling the receiver loses local time at once, as rx_core reports it
  // only once beats have started.
  assign local_time_lost = time_lost || receiver_disabled;

  tracker u_tracker (
    .core_clk        (core_clk),
    .rx_rst_n        (rx_rst_n),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_seq      (result_seq),
    .result_time     (result_time),
    .result_quality  (result_quality),
    .time_lost       (local_time_lost),
    .beacon_start    (beacon_start),
    .beacon_local    (beacon_local),
    .beacon_master   (beacon_master),
    .beacon_limit    (beacon_limit),
    .beacon_rejected (beacon_rejected),
    .update_busy     (update_busy),
    .offset          (offset),
    .drift           (drift),
    .beacon_count    (beacon_count),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_report     (push_report)
  );

  report_queue u_report_queue (
    .core_clk    (core_clk),
    .rx_rst_n    (rx_rst_n),
    .push_valid  (push_valid),
    .push_ready  (push_ready),
    .push_report (push_report),
    .pop         (pop),
    .head_valid  (head_valid),
    .head        (head),
    .count       (queue_count),
    .filled      (queue_filled)
  );

endmodule

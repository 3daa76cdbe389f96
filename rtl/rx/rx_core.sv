// Receive partition: fold, detect, channel estimate and first-path timestamp.
module rx_core #(
  parameter int LAGS = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        beat_valid,
  input  logic [23:0] beat_data,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [15:0] result_seq,
  output logic [39:0] result_time,
  output logic [31:0] result_quality,
  output logic        time_lost,
  output logic        strobe_pd,
  output logic        strobe_sfd
);

  // SCAN
  // Chains are stitched by the flow, so the segment ports carry nothing here.
  // scan_en is the test input of every clock gate. The flow gives each scan
  // flop the shift enable scan_en AND test_mode, so that in function mode
  // scan_en only opens the clock gates, as it does in this RTL; test_mode is
  // read by that gate alone.
  assign scan_out = 4'b0000;

  // BEAT STATION
  logic        beat_valid_q;
  logic [23:0] beat_data_q;

  always_ff @(posedge core_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      beat_valid_q <= 1'b0;
      beat_data_q <= 24'd0;
    end else begin
      beat_valid_q <= beat_valid;
      beat_data_q <= beat_data;
    end
  end

  // REGISTERS
  logic [253:0] code;
  logic [5:0]   pd_threshold;
  logic [5:0]   sfd_threshold;
  logic [7:0]   fold_window;
  logic [7:0]   sfd_timeout;
  logic [15:0]  sfd_pattern;
  logic [7:0]   noise_factor;
  logic [6:0]   search_window;
  logic [15:0]  frame_count;
  logic [15:0]  drop_count;
  logic         pd_held;
  logic [1:0]   set_busy;
  logic         fold_set;

  rx_registers u_registers (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .frame_count   (frame_count),
    .drop_count    (drop_count),
    .pd_held       (pd_held),
    .set_busy      (set_busy),
    .fold_set      (fold_set),
    .code          (code),
    .pd_threshold  (pd_threshold),
    .sfd_threshold (sfd_threshold),
    .fold_window   (fold_window),
    .sfd_timeout   (sfd_timeout),
    .sfd_pattern   (sfd_pattern),
    .noise_factor  (noise_factor),
    .search_window (search_window)
  );

  // FRAME SEQUENCER
  logic [6:0]  grid_index;
  logic [6:0]  read_index;
  logic        window_end;
  logic [1:0]  window_accumulator;
  logic        fold_write;
  logic        fold_add_next;
  logic        fold_set_next;
  logic        proc_set;
  logic        proc_start;
  logic        pd_timeout;
  logic        pd_raise;
  logic        sfd_detect;
  logic [1:0]  detect_accumulator;
  logic        result_taken;
  logic [15:0] frame_seq;
  logic [30:0] frame_reference;
  logic [1:0]  frame_accumulator;
  logic [3:0]  frame_shift;

  rx_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (rx_rst_n),
    .beat_valid         (beat_valid_q),
    .fold_window        (fold_window),
    .sfd_timeout        (sfd_timeout),
    .pd_held            (pd_held),
    .pd_raise           (pd_raise),
    .sfd_detect         (sfd_detect),
    .detect_accumulator (detect_accumulator),
    .result_taken       (result_taken),
    .grid_index         (grid_index),
    .read_index         (read_index),
    .window_end         (window_end),
    .window_accumulator (window_accumulator),
    .fold_write         (fold_write),
    .fold_add_next      (fold_add_next),
    .fold_set           (fold_set),
    .fold_set_next      (fold_set_next),
    .proc_set           (proc_set),
    .proc_start         (proc_start),
    .pd_timeout         (pd_timeout),
    .time_lost          (time_lost),
    .frame_seq          (frame_seq),
    .frame_reference    (frame_reference),
    .frame_accumulator  (frame_accumulator),
    .frame_shift        (frame_shift),
    .frame_count        (frame_count),
    .drop_count         (drop_count),
    .set_busy           (set_busy)
  );

  // PROCESSING SET ACCESS
  logic             lag_read_enable;
  logic [7:0]       lag_read_address;
  logic [3:0]       search_read_enable;
  logic [7:0]       search_read_address;
  logic [3:0]       proc_read_enable;
  logic [7:0]       proc_read_address;
  logic [3:0][31:0] proc_read_data;
  logic [3:0][31:0] station_data;
  logic [3:0]       cir_write_enable;
  logic [7:0]       cir_write_address;
  logic [31:0]      cir_write_data;
  logic             tap_valid;

  assign proc_read_enable = {4{lag_read_enable}} | search_read_enable;
  assign proc_read_address = lag_read_enable ? lag_read_address : search_read_address;

  // FOLD LANES
  logic [3:0][18:0] product_i;
  logic [3:0][18:0] product_q;
  logic [3:0][16:0] energy;
  logic [3:0]       write_enable_a;
  logic [3:0][7:0]  write_address_a;
  logic [3:0][31:0] write_data_a;
  logic [3:0]       read_enable_a;
  logic [3:0][7:0]  read_address_a;
  logic [3:0][31:0] bank_data_a;
  logic [3:0]       write_enable_b;
  logic [3:0][7:0]  write_address_b;
  logic [3:0][31:0] write_data_b;
  logic [3:0]       read_enable_b;
  logic [3:0][7:0]  read_address_b;
  logic [3:0][31:0] bank_data_b;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rx_fold_lane u_lane (
      .clk               (core_clk),
      .rst_n             (rx_rst_n),
      .scan_en           (scan_en),
      .beat_valid        (beat_valid_q),
      .sample            (beat_data_q[6*lane +: 6]),
      .fold_write        (fold_write),
      .fold_add_next     (fold_add_next),
      .fold_set          (fold_set),
      .fold_set_next     (fold_set_next),
      .grid_index        (grid_index),
      .read_index        (read_index),
      .proc_set          (proc_set),
      .proc_read_enable  (proc_read_enable[lane]),
      .proc_read_address (proc_read_address),
      .cir_write_enable  (cir_write_enable[lane]),
      .cir_write_address (cir_write_address),
      .cir_write_data    (cir_write_data),
      .bank_data_a       (bank_data_a[lane]),
      .bank_data_b       (bank_data_b[lane]),
      .write_enable_a    (write_enable_a[lane]),
      .write_address_a   (write_address_a[lane]),
      .write_data_a      (write_data_a[lane]),
      .read_enable_a     (read_enable_a[lane]),
      .read_address_a    (read_address_a[lane]),
      .write_enable_b    (write_enable_b[lane]),
      .write_address_b   (write_address_b[lane]),
      .write_data_b      (write_data_b[lane]),
      .read_enable_b     (read_enable_b[lane]),
      .read_address_b    (read_address_b[lane]),
      .product_i         (product_i[lane]),
      .product_q         (product_q[lane]),
      .energy            (energy[lane]),
      .proc_read_data    (proc_read_data[lane])
    );
  end

  // BANKS
  bank_ram u_bank_a0 (
    .clk           (core_clk),
    .write_enable  (write_enable_a[0]),
    .write_address (write_address_a[0]),
    .write_data    (write_data_a[0]),
    .read_enable   (read_enable_a[0]),
    .read_address  (read_address_a[0]),
    .read_data     (bank_data_a[0])
  );

  bank_ram u_bank_a1 (
    .clk           (core_clk),
    .write_enable  (write_enable_a[1]),
    .write_address (write_address_a[1]),
    .write_data    (write_data_a[1]),
    .read_enable   (read_enable_a[1]),
    .read_address  (read_address_a[1]),
    .read_data     (bank_data_a[1])
  );

  bank_ram u_bank_a2 (
    .clk           (core_clk),
    .write_enable  (write_enable_a[2]),
    .write_address (write_address_a[2]),
    .write_data    (write_data_a[2]),
    .read_enable   (read_enable_a[2]),
    .read_address  (read_address_a[2]),
    .read_data     (bank_data_a[2])
  );

  bank_ram u_bank_a3 (
    .clk           (core_clk),
    .write_enable  (write_enable_a[3]),
    .write_address (write_address_a[3]),
    .write_data    (write_data_a[3]),
    .read_enable   (read_enable_a[3]),
    .read_address  (read_address_a[3]),
    .read_data     (bank_data_a[3])
  );

  bank_ram u_bank_b0 (
    .clk           (core_clk),
    .write_enable  (write_enable_b[0]),
    .write_address (write_address_b[0]),
    .write_data    (write_data_b[0]),
    .read_enable   (read_enable_b[0]),
    .read_address  (read_address_b[0]),
    .read_data     (bank_data_b[0])
  );

  bank_ram u_bank_b1 (
    .clk           (core_clk),
    .write_enable  (write_enable_b[1]),
    .write_address (write_address_b[1]),
    .write_data    (write_data_b[1]),
    .read_enable   (read_enable_b[1]),
    .read_address  (read_address_b[1]),
    .read_data     (bank_data_b[1])
  );

  bank_ram u_bank_b2 (
    .clk           (core_clk),
    .write_enable  (write_enable_b[2]),
    .write_address (write_address_b[2]),
    .write_data    (write_data_b[2]),
    .read_enable   (read_enable_b[2]),
    .read_address  (read_address_b[2]),
    .read_data     (bank_data_b[2])
  );

  bank_ram u_bank_b3 (
    .clk           (core_clk),
    .write_enable  (write_enable_b[3]),
    .write_address (write_address_b[3]),
    .write_data    (write_data_b[3]),
    .read_enable   (read_enable_b[3]),
    .read_address  (read_address_b[3]),
    .read_data     (bank_data_b[3])
  );

  // DETECTOR
  rx_detector u_detector (
    .clk                (core_clk),
    .rst_n              (rx_rst_n),
    .beat_valid         (beat_valid_q),
    .window_end         (window_end),
    .window_accumulator (window_accumulator),
    .product_i          (product_i),
    .product_q          (product_q),
    .energy             (energy),
    .pd_threshold       (pd_threshold),
    .sfd_threshold      (sfd_threshold),
    .sfd_pattern        (sfd_pattern),
    .pd_timeout         (pd_timeout),
    .time_lost          (time_lost),
    .pd_held            (pd_held),
    .pd_raise           (pd_raise),
    .sfd_detect         (sfd_detect),
    .detect_accumulator (detect_accumulator),
    .strobe_pd          (strobe_pd),
    .strobe_sfd         (strobe_sfd)
  );

  // LAG ARRAY
  rx_lag_array #(
    .LAGS (LAGS)
  ) u_lag_array (
    .clk               (core_clk),
    .rst_n             (rx_rst_n),
    .scan_en           (scan_en),
    .start             (proc_start),
    .code              (code),
    .shift             (frame_shift),
    .proc_read_data    (proc_read_data),
    .read_enable       (lag_read_enable),
    .read_address      (lag_read_address),
    .station_data      (station_data),
    .cir_write_enable  (cir_write_enable),
    .cir_write_address (cir_write_address),
    .cir_write_data    (cir_write_data),
    .tap_valid         (tap_valid)
  );

  // FIRST PATH
  rx_first_path u_first_path (
    .clk                 (core_clk),
    .rst_n               (rx_rst_n),
    .scan_en             (scan_en),
    .start               (proc_start),
    .tap_valid           (tap_valid),
    .tap_data            (cir_write_data),
    .station_data        (station_data),
    .frame_seq           (frame_seq),
    .frame_reference     (frame_reference),
    .frame_accumulator   (frame_accumulator),
    .frame_shift         (frame_shift),
    .noise_factor        (noise_factor),
    .search_window       (search_window),
    .result_ready        (result_ready),
    .search_read_enable  (search_read_enable),
    .search_read_address (search_read_address),
    .result_valid        (result_valid),
    .result_seq          (result_seq),
    .result_time         (result_time),
    .result_quality      (result_quality),
    .result_taken        (result_taken)
  );

endmodule

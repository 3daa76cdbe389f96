// rx_core with a flag for a tap that reaches the first-path unit in THRESHOLD.
module rx_core_probe (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic        beat_valid,
  input  logic [23:0] beat_data,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        result_ready,
  output logic        threshold_tap
);

  logic [3:0]  scan_out;
  logic [31:0] reg_rdata;
  logic        result_valid;
  logic [15:0] result_seq;
  logic [39:0] result_time;
  logic [31:0] result_quality;
  logic        time_lost;
  logic        strobe_pd;
  logic        strobe_sfd;

  rx_core u_core (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .rx_rst_n       (rx_rst_n),
    .scan_en        (scan_en),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .strobe_pd      (strobe_pd),
    .strobe_sfd     (strobe_sfd)
  );

  assign threshold_tap = u_core.tap_valid && (u_core.u_first_path.state_q == 3'd2);

endmodule

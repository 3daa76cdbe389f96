module rx_core_taps (
  input        core_clk,
  input        rst_n,
  input        rx_rst_n,
  input        scan_en,
  input  [3:0] scan_in,
  input        beat_valid,
  input [23:0] beat_data,
  input        reg_write,
  input        reg_read,
  input  [4:0] reg_addr,
  input [31:0] reg_wdata,
  input        result_ready
);

  wire threshold_tap;

  rx_core_probe u_probe (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .rx_rst_n     (rx_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .reg_write    (reg_write),
    .reg_read     (reg_read),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .result_ready (result_ready),
    .threshold_tap (threshold_tap)
  );

  // CLOCK AND RESET
  reg [1:0] steps = 2'd0;
  reg       last_clk = 1'b0;

  always @($global_clock) begin
    if (steps != 2'd3) steps <= steps + 2'd1;
    last_clk <= core_clk;
  end

  always @* begin
    if (steps != 2'd0) assume (core_clk != last_clk);
    if (steps != 2'd3) assume (!rst_n && !rx_rst_n);
    assume (!scan_en);
    if (steps == 2'd3) assert (!threshold_tap);
  end

endmodule

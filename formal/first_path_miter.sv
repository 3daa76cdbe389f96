module first_path_miter (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         start,
  input         tap_valid,
  input  [31:0] tap_data,
  input [127:0] station_data,
  input  [15:0] frame_seq,
  input  [30:0] frame_reference,
  input   [1:0] frame_accumulator,
  input   [3:0] frame_shift,
  input   [7:0] noise_factor,
  input   [6:0] search_window,
  input         result_ready
);

  wire         mismatch;
  wire         threshold_tap;
  wire   [3:0] search_read_enable;
  wire   [7:0] search_read_address;
  wire         result_valid;
  wire  [15:0] result_seq;
  wire  [39:0] result_time;
  wire  [31:0] result_quality;
  wire         result_taken;

  rx_first_path_m104 u_unit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start               (start),
    .tap_valid           (tap_valid),
    .tap_data            (tap_data),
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
    .result_taken        (result_taken),
    .mismatch            (mismatch),
    .threshold_tap       (threshold_tap)
  );

  // CLOCK AND RESET
  reg [1:0] steps = 2'd0;
  reg       last_clk = 1'b0;

  always @($global_clock) begin
    if (steps != 2'd3) steps <= steps + 2'd1;
    last_clk <= clk;
  end

  // The reset is held over the first clock cycle, which also settles the clock gate latch.
  // rx_core never sends a tap while the unit is in THRESHOLD, as the taps task proves.
  always @* begin
    if (steps != 2'd0) assume (clk != last_clk);
    if (steps != 2'd3) assume (!rst_n);
`ifndef NO_TAP_RULE
    assume (!threshold_tap);
`endif
    if (steps == 2'd3) assert (!mismatch);
  end

endmodule

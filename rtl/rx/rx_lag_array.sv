// Lag array: correlates the folded symbol with the code into 508 scaled CIR taps.
module rx_lag_array #(
  parameter int LAGS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [253:0]     code,
  input  logic [3:0]       shift,
  input  logic [3:0][31:0] proc_read_data,
  output logic             read_enable,
  output logic [7:0]       read_address,
  output logic [3:0][31:0] station_data,
  output logic [3:0]       cir_write_enable,
  output logic [7:0]       cir_write_address,
  output logic [31:0]      cir_write_data,
  output logic             tap_valid
);

  localparam int PASSES = (508 + LAGS - 1) / LAGS;
  localparam int LAST_LAGS = 508 - (PASSES - 1) * LAGS;
  localparam logic [6:0] LAST_PASS = 7'(PASSES - 1);
  localparam logic [2:0] LAG_ADVANCE = 3'(LAGS / 4);
  localparam logic [1:0] LAG_REMAINDER = 2'(LAGS % 4);

  // STEP GENERATOR
  // The stream starts three chips early (124 to 126) so that the code delay
  // line holds c[126], c[125] and c[124] when the first pass begins. Passes then
  // follow each other without a gap.
  logic       active_q;
  logic       prefill_q;
  logic [6:0] step_q;
  logic [6:0] address_q;
  logic [6:0] pass_q;
  logic [6:0] base_address_q;
  logic [1:0] base_offset;
  logic       step_valid;
  logic       step_first;
  logic       step_last;
  logic       last_pass;
  logic [2:0] offset_sum;
  logic [6:0] next_base_address;

  assign step_valid = active_q && !prefill_q;
  assign step_first = (step_q == 7'd0);
  assign step_last = (step_q == 7'd126);
  assign last_pass = (pass_q == LAST_PASS);
  assign offset_sum = 3'(base_offset) + 3'(LAG_REMAINDER);
  assign next_base_address = base_address_q + 7'(LAG_ADVANCE) + 7'(offset_sum[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      prefill_q <= 1'b0;
      step_q <= 7'd0;
      address_q <= 7'd0;
      pass_q <= 7'd0;
      base_address_q <= 7'd0;
    end else if (start) begin
      active_q <= 1'b1;
      prefill_q <= 1'b1;
      step_q <= 7'd124;
      address_q <= 7'd0;
      pass_q <= 7'd0;
      base_address_q <= 7'd0;
    end else if (active_q) begin
      if (step_last) begin
        step_q <= 7'd0;
        prefill_q <= 1'b0;
        if (!prefill_q) begin
          if (last_pass) begin
            active_q <= 1'b0;
          end else begin
            pass_q <= pass_q + 7'd1;
            base_address_q <= next_base_address;
            address_q <= next_base_address;
          end
        end
      end else begin
        step_q <= step_q + 7'd1;
        if (!prefill_q) begin
          address_q <= (address_q == 7'd126) ? 7'd0 : address_q + 7'd1;
        end
      end
    end
  end

  // BASE OFFSET
  // The lane of each pass's first tap. When LAGS is a multiple of 4 every
  // pass starts in lane 0, so the offset is the constant 0 and no register
  // holds it; otherwise it advances by LAGS mod 4 with each pass.
  logic [1:0] lag_offset;

  if (LAG_REMAINDER == 2'd0) begin : g_aligned
    assign base_offset = 2'd0;
    assign lag_offset = 2'd0;
  end else begin : g_offset
    logic [1:0] base_offset_q;
    logic [1:0] offset_q [2:1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        base_offset_q <= 2'd0;
        offset_q[1] <= 2'd0;
        offset_q[2] <= 2'd0;
      end else begin
        if (start) begin
          base_offset_q <= 2'd0;
        end else if (active_q && step_last && !prefill_q && !last_pass) begin
          base_offset_q <= offset_sum[1:0];
        end
        offset_q[1] <= base_offset_q;
        offset_q[2] <= offset_q[1];
      end
    end

    assign base_offset = base_offset_q;
    assign lag_offset = offset_q[2];
  end

  // CODE CHIPS
  // The line shifts in every cycle, so the last steps still reach the operand
  // stage after the stream stops. Taps 2 to 5 are delays 0 to 3 there.
  logic [1:0]      chip;
  logic [5:0][1:0] chips_q;

  assign chip = code[2*step_q +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_q <= '0;
    end else begin
      chips_q[0] <= chip;
      for (int stage = 1; stage < 6; stage++) begin
        chips_q[stage] <= chips_q[stage-1];
      end
    end
  end

  // STEP MARKERS
  logic [5:1] valid_q;
  logic [3:1] first_q;
  logic [5:1] last_q;
  logic [2:1] last_pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
      last_pass_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], step_valid};
      first_q <= {first_q[2:1], step_valid && step_first};
      last_q <= {last_q[4:1], step_valid && step_last};
      last_pass_q <= {last_pass_q[1], last_pass};
    end
  end

  // SPINE STATION
  logic [3:0][31:0] station_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_q <= '0;
    end else begin
      station_q <= proc_read_data;
    end
  end

  // UNLOAD COUNT
  logic [3:0] unload_q;
  logic [9:0] tap_q;
  logic       unloading;
  logic       hold_load;

  assign unloading = (unload_q != 4'd0);
  assign hold_load = last_q[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_q <= 4'd0;
      tap_q <= 10'd0;
    end else begin
      if (start) begin
        tap_q <= 10'd0;
      end else if (unloading) begin
        tap_q <= tap_q + 10'd1;
      end
      if (hold_load) begin
        unload_q <= 4'(LAGS);
      end else if (unloading) begin
        unload_q <= unload_q - 4'd1;
      end
    end
  end

  // LAGS
  logic             lags_active;
  logic [3:0][1:0]  delayed_chips;
  logic [47:0]      hold [LAGS+1];

  assign lags_active = active_q || (valid_q != 5'd0) || unloading;
  assign hold[LAGS] = 48'd0;

  for (genvar delay = 0; delay < 4; delay++) begin : g_chip
    assign delayed_chips[delay] = chips_q[delay+2];
  end

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    rx_lag #(
      .ALIGNED   (LAG_REMAINDER == 2'd0),
      .LAG       (lag),
      .LAST_LAGS (LAST_LAGS)
    ) u_lag (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .active      (lags_active),
      .words       (station_q),
      .chips       (delayed_chips),
      .select_load (first_q[2]),
      .base_offset (lag_offset),
      .last_pass   (last_pass_q[2]),
      .step_valid  (valid_q[3]),
      .step_first  (first_q[3]),
      .hold_load   (hold_load),
      .hold_shift  (unloading),
      .hold_in     (hold[lag+1]),
      .hold_out    (hold[lag])
    );
  end

  // SCALE AND SATURATE
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  rx_cir_scale u_scale_i (
    .value  (hold[0][23:0]),
    .shift  (shift),
    .scaled (scaled_i)
  );

  rx_cir_scale u_scale_q (
    .value  (hold[0][47:24]),
    .shift  (shift),
    .scaled (scaled_q)
  );

  // CIR WRITE
  logic [3:0]  write_enable_q;
  logic [6:0]  write_word_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 4'd0;
      write_word_q <= 7'd0;
      write_data_q <= 32'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        write_enable_q[lane] <= unloading && (tap_q < 10'd508) && (tap_q[1:0] == 2'(lane));
      end
      write_word_q <= tap_q[8:2];
      write_data_q <= {scaled_q, scaled_i};
    end
  end

  assign read_enable = step_valid;
  assign read_address = {1'b0, address_q};
  assign station_data = station_q;
  assign cir_write_enable = write_enable_q;
  assign cir_write_address = {1'b1, write_word_q};
  assign cir_write_data = write_data_q;
  assign tap_valid = (write_enable_q != 4'd0);

endmodule

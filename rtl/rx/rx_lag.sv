// One lag of the correlator: ternary accumulate of a lane's words and its hold register.
module rx_lag #(
  parameter bit ALIGNED = 1'b0,
  parameter int LAG = 0,
  parameter int LAST_LAGS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,
  input  logic [3:0][31:0] words,
  input  logic [3:0][1:0]  chips,
  input  logic             select_load,
  input  logic [1:0]       base_offset,
  input  logic             last_pass,
  input  logic             step_valid,
  input  logic             step_first,
  input  logic             hold_load,
  input  logic             hold_shift,
  input  logic [47:0]      hold_in,
  output logic [47:0]      hold_out
);

  // CLOCKS
  logic lag_clock;
  logic hold_clock;

  clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lag_clock)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load || hold_shift),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  // LANE AND CODE DELAY
  // Tap pL + LAG lies in lane (pL + LAG) mod 4 and uses the chip delayed by
  // floor(((pL mod 4) + LAG) / 4) steps. When every pass starts in lane 0
  // (ALIGNED), lane and delay are constants of the lag.
  logic [1:0] lane;
  logic [1:0] delay;
  logic       enabled_q;

  if (ALIGNED) begin : g_fixed
    assign lane = 2'(LAG % 4);
    assign delay = 2'(LAG / 4);
  end else begin : g_moving
    logic [3:0] position;
    logic [1:0] lane_q;
    logic [1:0] delay_q;

    assign position = 4'(base_offset) + 4'(LAG);

    always_ff @(posedge lag_clock or negedge rst_n) begin
      if (!rst_n) begin
        lane_q <= 2'd0;
        delay_q <= 2'd0;
      end else if (select_load) begin
        lane_q <= position[1:0];
        delay_q <= position[3:2];
      end
    end

    assign lane = lane_q;
    assign delay = delay_q;
  end

  always_ff @(posedge lag_clock or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
    end else if (select_load) begin
      enabled_q <= !last_pass || (LAG < LAST_LAGS);
    end
  end

  // OPERAND
  logic [31:0] word;
  logic [1:0]  chip;
  logic        use_word;
  logic        negate;
  logic [15:0] operand_i_q;
  logic [15:0] operand_q_q;
  logic        carry_q;
  logic        first_q;

  assign word = words[lane];
  assign chip = chips[delay];
  assign use_word = step_valid && enabled_q && chip[0];
  assign negate = chip[1];

  always_ff @(posedge lag_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_i_q <= 16'd0;
      operand_q_q <= 16'd0;
      carry_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      first_q <= step_first;
      if (use_word) begin
        operand_i_q <= negate ? ~word[15:0] : word[15:0];
        operand_q_q <= negate ? ~word[31:16] : word[31:16];
      end else begin
        operand_i_q <= 16'd0;
        operand_q_q <= 16'd0;
      end
      carry_q <= use_word && negate;
    end
  end

  // ACCUMULATE
  // Subtraction is the inverted word plus the carry, so no operand is ever negated
  // in full. Each lag keeps its own copy of the first-step marker to spare the
  // array one flop driving every accumulator bit.
  // The first step's select comes after the adders, so first_q does not sit
  // ahead of the carry chain.
  logic [23:0] accumulator_i_q;
  logic [23:0] accumulator_q_q;
  logic [23:0] start_i;
  logic [23:0] start_q;
  logic [23:0] sum_i;
  logic [23:0] sum_q;

  assign start_i = {{8{operand_i_q[15]}}, operand_i_q} + 24'(carry_q);
  assign start_q = {{8{operand_q_q[15]}}, operand_q_q} + 24'(carry_q);
  assign sum_i = accumulator_i_q + {{8{operand_i_q[15]}}, operand_i_q} + 24'(carry_q);
  assign sum_q = accumulator_q_q + {{8{operand_q_q[15]}}, operand_q_q} + 24'(carry_q);

  always_ff @(posedge lag_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i_q <= 24'd0;
      accumulator_q_q <= 24'd0;
    end else begin
      accumulator_i_q <= first_q ? start_i : sum_i;
      accumulator_q_q <= first_q ? start_q : sum_q;
    end
  end

  // HOLD
  logic [47:0] hold_q;

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 48'd0;
    end else begin
      hold_q <= hold_load ? {accumulator_q_q, accumulator_i_q} : hold_in;
    end
  end

  assign hold_out = hold_q;

endmodule

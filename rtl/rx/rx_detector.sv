// Despreader sums, four staggered symbol accumulators and the PD and SFD decision.
module rx_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        window_end,
  input  logic [1:0]  window_accumulator,
  input  logic [3:0][18:0] product_i,
  input  logic [3:0][18:0] product_q,
  input  logic [3:0][16:0] energy,
  input  logic [5:0]  pd_threshold,
  input  logic [5:0]  sfd_threshold,
  input  logic [15:0] sfd_pattern,
  input  logic        pd_timeout,
  input  logic        time_lost,
  output logic        pd_held,
  output logic        pd_raise,
  output logic        sfd_detect,
  output logic [1:0]  detect_accumulator,
  output logic        strobe_pd,
  output logic        strobe_sfd
);

  // BEAT MARKERS ALONG THE LANE STAGES
  // The lanes register the history word and then the products, so the markers
  // of a beat take two stages to meet its products.
  logic       term_valid_q;
  logic       term_end_q;
  logic [1:0] term_accumulator_q;
  logic       lane_valid_q;
  logic       lane_end_q;
  logic [1:0] lane_accumulator_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      term_end_q <= 1'b0;
      term_accumulator_q <= 2'd0;
      lane_valid_q <= 1'b0;
      lane_end_q <= 1'b0;
      lane_accumulator_q <= 2'd0;
    end else begin
      term_valid_q <= beat_valid;
      term_end_q <= beat_valid && window_end;
      term_accumulator_q <= window_accumulator;
      lane_valid_q <= term_valid_q;
      lane_end_q <= term_end_q;
      lane_accumulator_q <= term_accumulator_q;
    end
  end

  // LANE SUM STATION
  logic signed [21:0] product_sum;
  logic        [18:0] energy_sum;

  always_comb begin
    product_sum = 22'sd0;
    energy_sum = 19'd0;
    for (int lane = 0; lane < 4; lane++) begin
      product_sum = product_sum + 22'(signed'(product_i[lane])) + 22'(signed'(product_q[lane]));
      energy_sum = energy_sum + 19'(energy[lane]);
    end
  end

  logic signed [21:0] sum_product_q;
  logic        [18:0] sum_energy_q;
  logic               sum_valid_q;
  logic               sum_end_q;
  logic        [1:0]  sum_accumulator_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_product_q <= 22'sd0;
      sum_energy_q <= 19'd0;
      sum_valid_q <= 1'b0;
      sum_end_q <= 1'b0;
      sum_accumulator_q <= 2'd0;
    end else begin
      sum_product_q <= product_sum;
      sum_energy_q <= energy_sum;
      sum_valid_q <= lane_valid_q;
      sum_end_q <= lane_end_q;
      sum_accumulator_q <= lane_accumulator_q;
    end
  end

  // SYMBOL ACCUMULATORS
  // 127 beats of at most 2^20 fit S in 28 bits and E in 25 bits.
  logic signed [27:0] accumulated_s [4];
  logic        [24:0] accumulated_e [4];
  logic signed [27:0] next_s [4];
  logic        [24:0] next_e [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      next_s[a] = accumulated_s[a] + 28'(sum_product_q);
      next_e[a] = accumulated_e[a] + 25'(sum_energy_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        accumulated_s[a] <= 28'sd0;
        accumulated_e[a] <= 25'd0;
      end
    end else if (sum_valid_q) begin
      for (int a = 0; a < 4; a++) begin
        if (sum_end_q && (sum_accumulator_q == 2'(a))) begin
          accumulated_s[a] <= 28'sd0;
          accumulated_e[a] <= 25'd0;
        end else begin
          accumulated_s[a] <= next_s[a];
          accumulated_e[a] <= next_e[a];
        end
      end
    end
  end

  // WINDOW TOTALS
  // The sign is judged on the window's last three quarters, which the next
  // accumulator holds at this end. A transmitted boundary up to a quarter
  // after the window end leaves them inside one symbol. The first of those
  // quarters is judged alone too, and an earlier window whose quarter shows
  // a sign of the symbol before that the three quarters do not reads as
  // mixed.
  logic               total_q;
  logic        [1:0]  total_accumulator_q;
  logic signed [27:0] total_s_q;
  logic        [24:0] total_e_q;
  logic signed [27:0] late_s_q;
  logic        [24:0] late_e_q;
  logic signed [27:0] quarter_s_q;
  logic        [24:0] quarter_e_q;
  logic        [1:0]  late_accumulator;
  logic        [1:0]  half_accumulator;

  assign late_accumulator = sum_accumulator_q + 2'd1;
  assign half_accumulator = sum_accumulator_q + 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q <= 1'b0;
      total_accumulator_q <= 2'd0;
      total_s_q <= 28'sd0;
      total_e_q <= 25'd0;
      late_s_q <= 28'sd0;
      late_e_q <= 25'd0;
      quarter_s_q <= 28'sd0;
      quarter_e_q <= 25'd0;
    end else begin
      total_q <= sum_valid_q && sum_end_q;
      total_accumulator_q <= sum_accumulator_q;
      total_s_q <= next_s[sum_accumulator_q];
      total_e_q <= next_e[sum_accumulator_q];
      late_s_q <= next_s[late_accumulator];
      late_e_q <= next_e[late_accumulator];
      quarter_s_q <= accumulated_s[late_accumulator] - accumulated_s[half_accumulator];
      quarter_e_q <= accumulated_e[late_accumulator] - accumulated_e[half_accumulator];
    end
  end

  // THRESHOLD PRODUCTS
  logic [30:0] pd_product;
  logic [30:0] sfd_product;
  logic [30:0] quarter_product;

  rx_threshold_product u_pd_product (
    .energy    (total_e_q),
    .threshold (pd_threshold),
    .product   (pd_product)
  );

  rx_threshold_product u_sfd_product (
    .energy    (late_e_q),
    .threshold (sfd_threshold),
    .product   (sfd_product)
  );

  rx_threshold_product u_quarter_product (
    .energy    (quarter_e_q),
    .threshold (sfd_threshold),
    .product   (quarter_product)
  );

  logic               decide_q;
  logic        [1:0]  decide_accumulator_q;
  logic signed [27:0] decide_s_q;
  logic signed [27:0] decide_late_s_q;
  logic signed [27:0] decide_quarter_s_q;
  logic        [30:0] pd_product_q;
  logic        [30:0] sfd_product_q;
  logic        [30:0] quarter_product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_q <= 1'b0;
      decide_accumulator_q <= 2'd0;
      decide_s_q <= 28'sd0;
      decide_late_s_q <= 28'sd0;
      decide_quarter_s_q <= 28'sd0;
      pd_product_q <= 31'd0;
      sfd_product_q <= 31'd0;
      quarter_product_q <= 31'd0;
    end else begin
      decide_q <= total_q;
      decide_accumulator_q <= total_accumulator_q;
      decide_s_q <= total_s_q;
      decide_late_s_q <= late_s_q;
      decide_quarter_s_q <= quarter_s_q;
      pd_product_q <= pd_product;
      sfd_product_q <= sfd_product;
      quarter_product_q <= quarter_product;
    end
  end

  // DECISION
  // Code 10 marks a mixed symbol, which no normalized pattern entry matches
  function automatic logic [1:0] sign_of(logic signed [27:0] value, logic [30:0] product);
    logic signed [32:0] scaled;
    logic signed [32:0] bound;
    scaled = 33'(value) <<< 4;
    bound = signed'({2'b00, product});
    if (scaled > bound) begin
      return 2'b01;
    end else if (scaled + bound < 33'sd0) begin
      return 2'b11;
    end
    return 2'b00;
  endfunction

  logic signed [32:0] scaled_s;
  logic signed [32:0] pd_bound;
  logic               pd_hit;
  logic        [1:0]  late_code;
  logic        [1:0]  quarter_code;
  logic        [1:0]  sign_code;

  assign scaled_s = 33'(decide_s_q) <<< 4;
  assign pd_bound = signed'({2'b00, pd_product_q});
  assign pd_hit = (decide_s_q > 28'sd0) && (scaled_s >= pd_bound);
  assign late_code = sign_of(decide_late_s_q, sfd_product_q);
  assign quarter_code = sign_of(decide_quarter_s_q, quarter_product_q);
  assign sign_code = (quarter_code != 2'b00 && quarter_code != late_code) ? 2'b10 : late_code;

  // SIGN HISTORIES
  // Entry 0 is the oldest, at bits [1:0], as in the pattern register.
  logic [15:0] history_q [4];
  logic [3:0]  entries_q [4];
  logic [15:0] history_next;
  logic [3:0]  entries_next;
  logic [15:0] pattern;
  logic        pattern_match;

  assign history_next = {sign_code, history_q[decide_accumulator_q][15:2]};
  assign entries_next = (entries_q[decide_accumulator_q] == 4'd8) ? 4'd8 : entries_q[decide_accumulator_q] + 4'd1;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      pattern[2*entry] = sfd_pattern[2*entry];
      pattern[2*entry+1] = sfd_pattern[2*entry+1] && sfd_pattern[2*entry];
    end
  end

  assign pattern_match = (history_next == pattern) && (entries_next == 4'd8);

  // DETECTOR STATE
  logic [2:0] lockout_q;
  logic       locked;
  logic       detect;
  logic       raise;
  logic       pd_held_q;
  logic       pd_raise_q;
  logic       sfd_detect_q;
  logic [1:0] detect_accumulator_q;
  logic       clear_histories;

  assign locked = (lockout_q != 3'd0);
  assign detect = decide_q && !locked && pd_held_q && pattern_match;
  assign raise = decide_q && !locked && !detect && !pd_held_q && pd_hit;
  assign clear_histories = detect || pd_timeout || time_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lockout_q <= 3'd0;
      pd_held_q <= 1'b0;
      pd_raise_q <= 1'b0;
      sfd_detect_q <= 1'b0;
      detect_accumulator_q <= 2'd0;
      for (int a = 0; a < 4; a++) begin
        history_q[a] <= 16'd0;
        entries_q[a] <= 4'd0;
      end
    end else begin
      pd_raise_q <= raise;
      sfd_detect_q <= detect;
      detect_accumulator_q <= decide_accumulator_q;
      if (decide_q && locked) begin
        lockout_q <= lockout_q - 3'd1;
      end
      if (decide_q && !locked) begin
        history_q[decide_accumulator_q] <= history_next;
        entries_q[decide_accumulator_q] <= entries_next;
      end
      if (raise) begin
        pd_held_q <= 1'b1;
      end
      // The next four window ends are exactly the windows that end on beats
      // b_end+1 to b_end+127, one for each accumulator.
      if (detect) begin
        lockout_q <= 3'd4;
      end
      if (clear_histories) begin
        pd_held_q <= 1'b0;
        for (int a = 0; a < 4; a++) begin
          history_q[a] <= 16'd0;
          entries_q[a] <= 4'd0;
        end
      end
      if (time_lost) begin
        lockout_q <= 3'd0;
      end
    end
  end

  // STROBES
  // The strobe registers take the decision itself, so they rise at the same edge
  // as the detector state and no stage sits between the compare and the pin.
  logic [1:0] pd_count_q;
  logic [1:0] sfd_count_q;
  logic       strobe_pd_q;
  logic       strobe_sfd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_count_q <= 2'd0;
      sfd_count_q <= 2'd0;
      strobe_pd_q <= 1'b0;
      strobe_sfd_q <= 1'b0;
    end else begin
      strobe_pd_q <= raise || (pd_count_q != 2'd0);
      strobe_sfd_q <= detect || (sfd_count_q != 2'd0);
      if (raise) begin
        pd_count_q <= 2'd3;
      end else if (pd_count_q != 2'd0) begin
        pd_count_q <= pd_count_q - 2'd1;
      end
      if (detect) begin
        sfd_count_q <= 2'd3;
      end else if (sfd_count_q != 2'd0) begin
        sfd_count_q <= sfd_count_q - 2'd1;
      end
    end
  end

  assign pd_held = pd_held_q;
  assign pd_raise = pd_raise_q;
  assign sfd_detect = sfd_detect_q;
  assign detect_accumulator = detect_accumulator_q;
  assign strobe_pd = strobe_pd_q;
  assign strobe_sfd = strobe_sfd_q;

endmodule

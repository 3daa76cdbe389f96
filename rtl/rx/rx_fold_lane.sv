// Fold lane: one sample per beat folded into its two banks, with its despreader terms.
module rx_fold_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [5:0]  sample,
  input  logic        fold_write,
  input  logic        fold_add_next,
  input  logic        fold_set,
  input  logic        fold_set_next,
  input  logic [6:0]  grid_index,
  input  logic [6:0]  read_index,
  input  logic        proc_set,
  input  logic        proc_read_enable,
  input  logic [7:0]  proc_read_address,
  input  logic        cir_write_enable,
  input  logic [7:0]  cir_write_address,
  input  logic [31:0] cir_write_data,
  input  logic [31:0] bank_data_a,
  input  logic [31:0] bank_data_b,
  output logic        write_enable_a,
  output logic [7:0]  write_address_a,
  output logic [31:0] write_data_a,
  output logic        read_enable_a,
  output logic [7:0]  read_address_a,
  output logic        write_enable_b,
  output logic [7:0]  write_address_b,
  output logic [31:0] write_data_b,
  output logic        read_enable_b,
  output logic [7:0]  read_address_b,
  output logic [18:0] product_i,
  output logic [18:0] product_q,
  output logic [16:0] energy,
  output logic [31:0] proc_read_data
);

  // HISTORY WORD
  // A history read is issued for beat k+2 whenever beat k is in the station and
  // lands two edges later. If the station was empty in the previous cycle, the
  // landing for beat k+1 has already replaced the read register, so the word for
  // beat k sits in the hold register instead.
  logic [31:0] read_a_q;
  logic [31:0] read_b_q;
  logic [31:0] hold_q;
  logic [31:0] fold_read_data;
  logic [31:0] history_raw;
  logic [31:0] history_word;

  // FOLD CONTROL COPIES
  // Each byte of the history word has its own copy of the landing flag, the
  // fold set and the add mode, so that no select wire spans the channel. The
  // copies share D and reset with fold_set_q and add_q in the sequencer, and
  // keep stops synthesis from merging them back into one register.
  logic       fold_landing_q;   // hold register clock enable
  logic [3:0] valid_last_q;
  logic [3:0] fold_set_copy_q;
  logic [3:0] fold_add_copy_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_landing_q <= 1'b0;
    end else begin
      fold_landing_q <= beat_valid;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    localparam int LOW = 8 * quarter;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_last_q[quarter] <= 1'b0;
        fold_set_copy_q[quarter] <= 1'b0;
        fold_add_copy_q[quarter] <= 1'b0;
      end else begin
        valid_last_q[quarter] <= beat_valid;
        fold_set_copy_q[quarter] <= fold_set_next;
        fold_add_copy_q[quarter] <= fold_add_next;
      end
    end

    assign fold_read_data[LOW +: 8] = fold_set_copy_q[quarter] ? read_b_q[LOW +: 8] : read_a_q[LOW +: 8];
    assign history_raw[LOW +: 8] = valid_last_q[quarter] ? fold_read_data[LOW +: 8] : hold_q[LOW +: 8];
    assign history_word[LOW +: 8] = fold_add_copy_q[quarter] ? history_raw[LOW +: 8] : 8'd0;
  end

  // FOLD WORD
  logic signed [2:0] sample_i;
  logic signed [2:0] sample_q;
  logic [15:0]       new_i;
  logic [15:0]       new_q;

  assign sample_i = sample[2:0];
  assign sample_q = sample[5:3];

  rx_saturating_add u_add_i (
    .history (history_word[15:0]),
    .sample  (sample_i),
    .sum     (new_i)
  );

  rx_saturating_add u_add_q (
    .history (history_word[31:16]),
    .sample  (sample_q),
    .sum     (new_q)
  );

  // PRODUCT AND ENERGY
  // The despreader terms take the history word and its sample from a register
  // stage, one cycle behind the fold word.
  logic [31:0]        term_word_q;
  logic [5:0]         term_sample_q;
  logic [15:0]        history_i;
  logic [15:0]        history_q;
  logic signed [18:0] term_i;
  logic signed [18:0] term_q;
  logic [15:0]        flipped_i;
  logic [15:0]        flipped_q;
  logic [15:0]        energy_sum_bits;
  logic [15:0]        energy_carry_bits;
  logic [16:0]        lane_energy;

  assign history_i = term_word_q[15:0];
  assign history_q = term_word_q[31:16];

  rx_sample_product u_product_i (
    .sample  (term_sample_q[2:0]),
    .history (history_i),
    .product (term_i)
  );

  rx_sample_product u_product_q (
    .sample  (term_sample_q[5:3]),
    .history (history_q),
    .product (term_q)
  );

  // |I| + |Q| as inverted words plus their two sign carries in one adder
  // (|-32768| is 32768).
  assign flipped_i = history_i ^ {16{history_i[15]}};
  assign flipped_q = history_q ^ {16{history_q[15]}};
  assign energy_sum_bits = flipped_i ^ flipped_q ^ {15'd0, history_i[15]};
  assign energy_carry_bits = (flipped_i & flipped_q) | (flipped_i & {15'd0, history_i[15]}) | (flipped_q & {15'd0, history_i[15]});
  assign lane_energy = {1'b0, energy_sum_bits} + {energy_carry_bits, history_q[15]};

  // LANE REGISTERS
  logic        write_q;
  logic        write_set_q;
  logic [6:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [18:0] product_i_q;
  logic [18:0] product_q_q;
  logic [16:0] energy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_set_q <= 1'b0;
      write_address_q <= 7'd0;
      write_data_q <= 32'd0;
      term_word_q <= 32'd0;
      term_sample_q <= 6'd0;
      product_i_q <= 19'd0;
      product_q_q <= 19'd0;
      energy_q <= 17'd0;
    end else begin
      write_q <= beat_valid && fold_write;
      write_set_q <= fold_set;
      write_address_q <= grid_index;
      write_data_q <= {new_q, new_i};
      term_word_q <= history_word;
      term_sample_q <= sample;
      product_i_q <= term_i;
      product_q_q <= term_q;
      energy_q <= lane_energy;
    end
  end

  // BANK PORTS
  logic        fold_write_a;
  logic        fold_write_b;
  logic        fold_read_a;
  logic        fold_read_b;

  assign fold_write_a = write_q && !write_set_q;
  assign fold_write_b = write_q && write_set_q;
  assign fold_read_a = beat_valid && !fold_set;
  assign fold_read_b = beat_valid && fold_set;

  assign write_enable_a = fold_write_a || (cir_write_enable && !proc_set);
  assign write_enable_b = fold_write_b || (cir_write_enable && proc_set);
  assign write_address_a = fold_write_a ? {1'b0, write_address_q} : cir_write_address;
  assign write_address_b = fold_write_b ? {1'b0, write_address_q} : cir_write_address;
  assign write_data_a = fold_write_a ? write_data_q : cir_write_data;
  assign write_data_b = fold_write_b ? write_data_q : cir_write_data;

  assign read_enable_a = fold_read_a || (proc_read_enable && !proc_set);
  assign read_enable_b = fold_read_b || (proc_read_enable && proc_set);
  assign read_address_a = fold_read_a ? {1'b0, read_index} : proc_read_address;
  assign read_address_b = fold_read_b ? {1'b0, read_index} : proc_read_address;

  // READ REGISTERS BESIDE THE BANKS
  logic landing_a_q;
  logic landing_b_q;
  logic read_clock_a;
  logic read_clock_b;
  logic hold_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing_a_q <= 1'b0;
      landing_b_q <= 1'b0;
    end else begin
      landing_a_q <= read_enable_a;
      landing_b_q <= read_enable_b;
    end
  end

  clock_gate u_read_gate_a (
    .clk         (clk),
    .enable      (landing_a_q),
    .test_enable (scan_en),
    .gated_clk   (read_clock_a)
  );

  clock_gate u_read_gate_b (
    .clk         (clk),
    .enable      (landing_b_q),
    .test_enable (scan_en),
    .gated_clk   (read_clock_b)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fold_landing_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge read_clock_a or negedge rst_n) begin
    if (!rst_n) begin
      read_a_q <= 32'd0;
    end else begin
      read_a_q <= bank_data_a;
    end
  end

  always_ff @(posedge read_clock_b or negedge rst_n) begin
    if (!rst_n) begin
      read_b_q <= 32'd0;
    end else begin
      read_b_q <= bank_data_b;
    end
  end

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 32'd0;
    end else begin
      hold_q <= fold_read_data;
    end
  end

  assign product_i = product_i_q;
  assign product_q = product_q_q;
  assign energy = energy_q;
  assign proc_read_data = proc_set ? read_b_q : read_a_q;

endmodule

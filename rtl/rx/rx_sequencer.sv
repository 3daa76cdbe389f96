// Frame sequencer: symbol grid, fold modes, set swap, time loss and frame counts.
module rx_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [7:0]  fold_window,
  input  logic [7:0]  sfd_timeout,
  input  logic        pd_held,
  input  logic        pd_raise,
  input  logic        sfd_detect,
  input  logic [1:0]  detect_accumulator,
  input  logic        result_taken,
  output logic [6:0]  grid_index,
  output logic [6:0]  read_index,
  output logic        window_end,
  output logic [1:0]  window_accumulator,
  output logic        fold_write,
  output logic        fold_add_next,
  output logic        fold_set,
  output logic        fold_set_next,
  output logic        proc_set,
  output logic        proc_start,
  output logic        pd_timeout,
  output logic        time_lost,
  output logic [15:0] frame_seq,
  output logic [30:0] frame_reference,
  output logic [1:0]  frame_accumulator,
  output logic [3:0]  frame_shift,
  output logic [15:0] frame_count,
  output logic [15:0] drop_count,
  output logic [1:0]  set_busy
);

  logic [6:0]  grid_q;
  logic [6:0]  read_q;
  logic [30:0] beat_count_q;
  logic [30:0] window_reference_q;
  logic        write_q;
  logic        add_q;
  logic        pending_q;
  logic [15:0] symbols_q;
  logic [7:0]  window_count_q;
  logic [7:0]  age_q;
  logic        freeze_q;
  logic        swap_q;
  logic [1:0]  freeze_accumulator_q;
  logic        fold_set_q;
  logic        proc_set_q;
  logic [1:0]  busy_q;
  logic        proc_start_q;
  logic        pd_timeout_q;
  logic        time_lost_q;
  logic        started_q;
  logic [4:0]  idle_q;
  logic [15:0] seq_q;
  logic [30:0] reference_q;
  logic [1:0]  accumulator_q;
  logic [3:0]  shift_q;
  logic [15:0] frame_count_q;
  logic [15:0] drop_count_q;

  // GRID DECODE
  logic [6:0] grid_next;
  logic [6:0] read_next;
  logic       tick_next;
  logic [6:0] freeze_last;
  logic       freeze_next;
  logic       end_of_window;
  logic [1:0] end_accumulator;

  assign grid_next = (grid_q == 7'd126) ? 7'd0 : grid_q + 7'd1;
  assign read_next = (read_q == 7'd126) ? 7'd0 : read_q + 7'd1;

  // The tick of grid beat 8 is decided while beat 7 is in the station, so the
  // lanes see the new mode as a register. No window ends between beats 7 and 8.
  assign tick_next = (grid_q == 7'd7);

  always_comb begin
    case (freeze_accumulator_q)
      2'd0: freeze_last = 7'd7;
      2'd1: freeze_last = 7'd38;
      2'd2: freeze_last = 7'd70;
      default: freeze_last = 7'd102;
    endcase
  end

  assign freeze_next = freeze_q && (grid_q == freeze_last);

  always_comb begin
    end_of_window = 1'b1;
    end_accumulator = 2'd0;
    case (grid_q)
      7'd126: end_accumulator = 2'd0;
      7'd30: end_accumulator = 2'd1;
      7'd62: end_accumulator = 2'd2;
      7'd94: end_accumulator = 2'd3;
      default: end_of_window = 1'b0;
    endcase
  end

  // TICK DECISION
  logic [7:0] age_next;
  logic       timeout_hit;
  logic       window_full;
  logic       tick_restart;
  logic [15:0] symbols_next;

  // The PD age holds at 255, the largest SFD_TIMEOUT, so a timeout written
  // after PD has been held that long compares with the true age.
  assign age_next = (age_q == 8'hff) ? age_q : age_q + 8'd1;
  // An SFD_TIMEOUT of zero keeps PD until the SFD.
  assign timeout_hit = (sfd_timeout != 8'd0) && (age_next >= sfd_timeout);
  assign window_full = (window_count_q >= fold_window);
  assign tick_restart = pending_q || (pd_held && timeout_hit) || (!pd_held && window_full);
  assign symbols_next = (symbols_q == 16'hffff) ? symbols_q : symbols_q + 16'd1;

  // TIME LOSS
  logic loss;

  assign loss = started_q && !beat_valid && (idle_q == 5'd15);

  // SHIFT FROM SYMBOL COUNT
  logic [15:0] symbols_less;
  logic [4:0]  symbol_bits;
  logic [3:0]  shift_next;

  assign symbols_less = symbols_q - 16'd1;

  always_comb begin
    symbol_bits = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (symbols_less[i]) begin
        symbol_bits = 5'(i + 1);
      end
    end
  end

  assign shift_next = (symbol_bits > 5'd6) ? 4'(symbol_bits - 5'd6) : 4'd0;

  // SWAP CHECK
  logic other_busy;

  assign other_busy = fold_set_q ? busy_q[0] : busy_q[1];

  // ADD MODE AND FOLD SET
  // The lanes keep their own copies of add_q and fold_set_q, so both next
  // states leave the sequencer.
  logic add_next;
  logic set_next;
  logic freeze_now;

  always_comb begin
    add_next = add_q;
    if (loss) begin
      add_next = 1'b0;
    end else if (beat_valid && tick_next) begin
      add_next = !tick_restart;
    end else if (beat_valid && freeze_next) begin
      add_next = 1'b0;
    end
  end

  assign freeze_now = (beat_valid && freeze_next) || (loss && freeze_q);
  assign set_next = (freeze_now && swap_q) ? !fold_set_q : fold_set_q;

  // GRID AND BEAT COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_q <= 7'd0;
      read_q <= 7'd2;
      beat_count_q <= 31'd0;
      window_reference_q <= 31'd0;
    end else if (beat_valid) begin
      grid_q <= grid_next;
      read_q <= read_next;
      beat_count_q <= beat_count_q + 31'd1;
      if (end_of_window) begin
        window_reference_q <= beat_count_q + 31'd1;
      end
    end
  end

  // FOLD MODE AND SYMBOL COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      add_q <= 1'b0;
      pending_q <= 1'b1;
      symbols_q <= 16'd0;
      window_count_q <= 8'd0;
      age_q <= 8'd0;
      pd_timeout_q <= 1'b0;
    end else begin
      pd_timeout_q <= 1'b0;
      add_q <= add_next;
      if (loss) begin
        if (grid_q == 7'd8) begin
          write_q <= 1'b1;
          pending_q <= 1'b0;
          symbols_q <= 16'd1;
          window_count_q <= 8'd1;
        end else begin
          write_q <= 1'b0;
          pending_q <= 1'b1;
        end
      end else if (beat_valid && tick_next) begin
        write_q <= 1'b1;
        pending_q <= 1'b0;
        if (tick_restart) begin
          symbols_q <= 16'd1;
          window_count_q <= 8'd1;
        end else begin
          symbols_q <= symbols_next;
        end
        if (!pending_q && pd_held) begin
          age_q <= age_next;
          pd_timeout_q <= timeout_hit;
        end
        if (!pending_q && !pd_held && !window_full) begin
          window_count_q <= window_count_q + 8'd1;
        end
      end else if (beat_valid && freeze_next) begin
        write_q <= 1'b0;
      end
      if (sfd_detect) begin
        pending_q <= 1'b1;
      end
      if (pd_raise) begin
        age_q <= 8'd0;
      end
    end
  end

  // FREEZE, SWAP AND BUSY SETS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_q <= 1'b0;
      swap_q <= 1'b0;
      freeze_accumulator_q <= 2'd0;
      fold_set_q <= 1'b0;
      proc_set_q <= 1'b0;
      busy_q <= 2'b00;
      proc_start_q <= 1'b0;
      seq_q <= 16'd0;
      reference_q <= 31'd0;
      accumulator_q <= 2'd0;
      shift_q <= 4'd0;
      frame_count_q <= 16'd0;
      drop_count_q <= 16'd0;
    end else begin
      proc_start_q <= freeze_now && swap_q;
      fold_set_q <= set_next;
      if (freeze_now) begin
        freeze_q <= 1'b0;
      end
      if (result_taken) begin
        busy_q[proc_set_q] <= 1'b0;
      end
      if (sfd_detect) begin
        freeze_q <= 1'b1;
        freeze_accumulator_q <= detect_accumulator;
        swap_q <= !other_busy;
        if (frame_count_q != 16'hffff) begin
          frame_count_q <= frame_count_q + 16'd1;
        end
        if (other_busy) begin
          if (drop_count_q != 16'hffff) begin
            drop_count_q <= drop_count_q + 16'd1;
          end
        end else begin
          busy_q[fold_set_q] <= 1'b1;
          proc_set_q <= fold_set_q;
          seq_q <= frame_count_q;
          reference_q <= window_reference_q;
          accumulator_q <= detect_accumulator;
          shift_q <= shift_next;
        end
      end
    end
  end

  // BEAT STREAM WATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      idle_q <= 5'd0;
      time_lost_q <= 1'b0;
    end else begin
      time_lost_q <= loss;
      if (beat_valid) begin
        started_q <= 1'b1;
        idle_q <= 5'd0;
      end else if (idle_q != 5'd16) begin
        idle_q <= idle_q + 5'd1;
      end
    end
  end

  assign grid_index = grid_q;
  assign read_index = read_q;
  assign window_end = end_of_window;
  assign window_accumulator = end_accumulator;
  assign fold_write = write_q;
  assign fold_add_next = add_next;
  assign fold_set = fold_set_q;
  assign fold_set_next = set_next;
  assign proc_set = proc_set_q;
  assign proc_start = proc_start_q;
  assign pd_timeout = pd_timeout_q;
  assign time_lost = time_lost_q;
  assign frame_seq = seq_q;
  assign frame_reference = reference_q;
  assign frame_accumulator = accumulator_q;
  assign frame_shift = shift_q;
  assign frame_count = frame_count_q;
  assign drop_count = drop_count_q;
  assign set_busy = busy_q;

endmodule

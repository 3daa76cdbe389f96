`timescale 1ns/1ps

module tb_sindhu_tdoa;

  // TIMING
  localparam real ADC_PERIOD_NS = 10.016;
  localparam real SCK_PERIOD_NS = 50.0;
  localparam real PAD_DELAY_NS = 10.0;           // strobe clock-to-pad, absent in zero-delay simulation
  localparam real ADC_START_OFFSET_NS = 1.001;   // ADC edges then never meet core edges at 7.3 ns
  localparam real BURST_PERIOD_NS = 1.0;         // adc_burst edges, all within two core cycles
  localparam int BURST_LIMIT = 12;
  localparam int TEST_RELEASE_CYCLES = 6;        // fewer ADC edges than the FIFO has entries
  localparam int TEST_TRAFFIC_CYCLES = 200;      // the FIFO overflows after about 50 in test_mode
  localparam int TIME_LOSS_WAIT_CYCLES = 40;
  localparam int RESET_CYCLES = 10;
  localparam int ENABLE_WAIT_CYCLES = 20;
  localparam int STROBE_CYCLES = 4;
  localparam int IRQ_MIN_CYCLES = 4;
  localparam int IRQ_SETTLE_CYCLES = 16;         // write crossing, error register and the 4-cycle hold
  localparam int LATENCY_LIMIT = 18;
  localparam int STALL_CYCLES = 150000;
  localparam int FAILURE_LIMIT = 25;
  localparam int SYMBOL_WORDS = 508;

  // The SFD detect may come from an accumulator that ends up to 128 samples before the transmitted
  // SFD end, so strobe_sfd may lead the word that holds that end by this many words.
  localparam int SFD_LEAD_WORDS = 32;

  // REGISTERS
  localparam logic [31:0] ID_VALUE = 32'h5D7D0A01;
  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CONTROL = 'h01;
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_ERRORS = 'h03;
  localparam int ADDR_BEACON_LOCAL_LO = 'h08;
  localparam int ADDR_REPORT = 'h10;
  localparam int ADDR_CODE0 = 'h20;
  localparam int ADDR_DETECT_CONFIG = 'h28;
  localparam int ADDR_FRAME_COUNT = 'h2B;
  localparam int ADDR_RX_STATUS = 'h2C;
  localparam logic [31:0] RX_ENABLE = 32'h1;
  localparam logic [31:0] RX_RESET = 32'h2;
  localparam logic [31:0] IRQ_REPORT_EN = 32'h4;
  localparam logic [31:0] IRQ_ERROR_EN = 32'h8;
  localparam logic [31:0] FIFO_OVERFLOW = 32'h1;
  localparam logic [31:0] TIME_LOST = 32'h4;
  localparam logic [31:0] DETECT_CONFIG_MASK = 32'hFFFF3F3F;
  localparam logic [31:0] DETECT_CONFIG_RESET = 32'h40101010;

  // Writable registers: the bits compared, the bits that keep what was written (the rest of the
  // compared bits read zero) and the reset value. CONTROL keeps to its interrupt enables here so that
  // the receiver stays off, and BEACON_MASTER_HI is left out because a write starts a tracker update.
  localparam int RW_COUNT = 16;
  localparam int RW_ADDR [RW_COUNT] = '{
    'h01, 'h08, 'h09, 'h0A, 'h0C,
    'h20, 'h21, 'h22, 'h23, 'h24, 'h25, 'h26, 'h27,
    'h28, 'h29, 'h2A
  };
  localparam logic [31:0] RW_MASK [RW_COUNT] = '{
    32'h0000000F, 32'hFFFFFFFF, 32'h000000FF, 32'hFFFFFFFF, 32'h0000FFFF,
    32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
    32'hFFFF3F3F, 32'h0000FFFF, 32'h00007FFF
  };
  localparam logic [31:0] RW_KEEP [RW_COUNT] = '{
    32'h0000000C, 32'hFFFFFFFF, 32'h000000FF, 32'hFFFFFFFF, 32'h000000FF,
    32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h3FFFFFFF,
    32'hFFFF3F3F, 32'h0000FFFF, 32'h00007FFF
  };
  localparam logic [31:0] RW_RESET [RW_COUNT] = '{
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h00000010,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h40101010, 32'h0000C1C4, 32'h00004030
  };

  // PADS
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic adc_clk = 1'b0;
  logic [29:0] adc_data = '0;
  logic spi_cs_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire strobe_pd;
  wire strobe_sfd;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  sindhu_tdoa dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .spi_cs_n   (spi_cs_n),
    .spi_sck    (spi_sck),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .strobe_pd  (strobe_pd),
    .strobe_sfd (strobe_sfd),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  real core_period_ns = 7.3;
  string test_name = "";
  string case_folder = "";
  int failures = 0;
  bit finished = 1'b0;
  bit armed = 1'b0;
  int reset_count = 0;
  longint core_cycles = 0;
  longint reports_checked = 0;
  longint registers_checked = 0;
  longint spi_frames = 0;
  realtime watchdog_ns = 0.0;
  bit watchdog_set = 1'b0;

  function automatic void fail(string what);
    if (finished) return;
    $display("BENCH FAIL %s (at %0.3f ns)", what, $realtime);
    failures++;
  endfunction

  function automatic real read_period();
    real period = 7.3;
    if (!$value$plusargs("period_ns=%f", period)) period = 7.3;
    return period;
  endfunction

  // CORE CLOCK
  initial begin
    core_period_ns = read_period();
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      core_cycles++;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // CASE TEXT
  typedef string word_list[$];

  function automatic word_list split_words(string line);
    word_list words;
    int start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character = (i < line.len()) ? line.getc(i) : 8'h20;
      bit blank = (character == 8'h20) || (character == 8'h09) || (character == 8'h0A) || (character == 8'h0D);
      if (character == "#") begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        return words;
      end
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
    end
    return words;
  endfunction

  function automatic logic [127:0] parse_number(string text, bit force_hex, output bit ok);
    logic [127:0] value = '0;
    int start = 0;
    bit hex = force_hex;
    bit negative = 1'b0;
    ok = text.len() > 0;
    if (text.len() > 1 && text.getc(0) == "-") begin
      negative = 1'b1;
      start = 1;
    end
    if (text.len() > start + 2 && text.getc(start) == "0" && (text.getc(start + 1) == "x" || text.getc(start + 1) == "X")) begin
      hex = 1'b1;
      start += 2;
    end
    for (int i = start; i < text.len(); i++) begin
      byte character = text.getc(i);
      int digit = 0;
      if (character == "_") continue;
      if (character >= "0" && character <= "9") digit = character - "0";
      else if (hex && character >= "a" && character <= "f") digit = character - "a" + 10;
      else if (hex && character >= "A" && character <= "F") digit = character - "A" + 10;
      else ok = 1'b0;
      value = hex ? {value[123:0], 4'(digit)} : value * 10 + 128'(digit);
    end
    return negative ? -value : value;
  endfunction

  // ADC STREAM
  int unsigned stream_words[$];
  longint next_word = 0;            // next stream word to present
  longint bus_word = -1;            // stream word on adc_data, -1 for a filler zero
  int fillers_left = 0;
  longint words_sampled = 0;
  realtime last_file_word_ns = 0.0;
  realtime last_any_word_ns = 0.0;
  realtime last_edge_ns = 0.0;      // latest edge that sampled a stream word
  realtime word_sample_ns[longint];  // watched words, time of their latest sampling edge
  bit adc_run = 1'b0;
  bit adc_running = 1'b0;
  bit burst_held = 1'b0;            // the pad registers hold a burst word until the ADC domain is reset

  task automatic load_words(string path);
    int file = $fopen(path, "r");
    string line;
    int line_number = 0;
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      word_list words = split_words(line);
      bit ok;
      logic [127:0] value;
      line_number++;
      if (words.size() == 0) continue;
      if (words[0] == "rep") begin
        int base = stream_words.size() - SYMBOL_WORDS;
        value = (words.size() == 2) ? parse_number(words[1], 1'b0, ok) : '0;
        if (words.size() != 2 || !ok || base < 0) begin
          fail($sformatf("%s line %0d: bad repeat", path, line_number));
          continue;
        end
        for (longint copy = 0; copy < longint'(value); copy++)
          for (int i = 0; i < SYMBOL_WORDS; i++)
            stream_words.push_back(stream_words[base + i]);
      end else begin
        value = parse_number(words[0], 1'b1, ok);
        if (words.size() != 1 || !ok || value >= (128'd1 << 30)) begin
          fail($sformatf("%s line %0d: bad word '%s'", path, line_number, words[0]));
          continue;
        end
        stream_words.push_back(int'(value[29:0]));
      end
    end
    $fclose(file);
  endtask

  function automatic void adc_rising_edge();
    if (bus_word >= 0) begin
      words_sampled = bus_word + 1;
      last_edge_ns = $realtime;
      if (word_sample_ns.exists(bus_word)) word_sample_ns[bus_word] = $realtime;
      if (bus_word < stream_words.size()) last_file_word_ns = $realtime;
    end
    last_any_word_ns = $realtime;
  endfunction

  function automatic void present_next_word();
    if (fillers_left > 0) begin
      fillers_left--;
      bus_word = -1;
      adc_data = '0;
    end else begin
      bus_word = next_word;
      adc_data = (next_word < stream_words.size()) ? 30'(stream_words[next_word]) : '0;
      next_word++;
    end
  endfunction

  // The next word goes out with the falling edge, half a period either side of the rising edge
  // that samples it. A separate step for the data costs a third more simulation events.
  initial begin
    forever begin
      wait (adc_run);
      adc_running = 1'b1;
      while (adc_run) begin
        adc_clk = 1'b1;
        adc_rising_edge();
        #(ADC_PERIOD_NS / 2.0);
        adc_clk = 1'b0;
        present_next_word();
        #(ADC_PERIOD_NS / 2.0);
      end
      adc_running = 1'b0;
    end
  end

  task automatic stop_adc();
    adc_run = 1'b0;
    wait (!adc_running);
  endtask

  task automatic run_adc();
    if (adc_running) return;
    if (burst_held) fail("adc_clk restarted on a burst word without an ADC reset");
    @(posedge core_clk);
    #(ADC_START_OFFSET_NS);
    adc_run = 1'b1;
    wait (adc_running);
  endtask

  // The burst starts just after a core edge, so its last word is written before the first
  // write pointer can pass the two-stage synchronizer and the FIFO is read. The stream
  // position is kept, and the word presented before the burst is presented again after it.
  task automatic adc_burst(int edges, string where);
    logic [29:0] presented;
    if (adc_running || !control_value[0] || edges < 1 || edges > BURST_LIMIT) begin
      fail($sformatf("%s: a burst needs adc_clk stopped, the receiver enabled and 1 to %0d edges", where, BURST_LIMIT));
      return;
    end
    @(posedge core_clk);
    #(ADC_START_OFFSET_NS);
    presented = adc_data;
    adc_data = '0;
    repeat (edges) begin
      adc_clk = 1'b1;
      #(BURST_PERIOD_NS / 2.0);
      adc_clk = 1'b0;
      #(BURST_PERIOD_NS / 2.0);
    end
    adc_data = presented;
    burst_held = 1'b1;
  endtask

  // Two filler zeros release the ADC reset synchronizer, and the first unsampled word follows at the third edge.
  task automatic prepare_restart();
    if (bus_word >= 0) next_word = bus_word;
    bus_word = -1;
    adc_data = '0;
    fillers_left = 1;
  endtask

  // SPI HOST
  real sck_phase_ns = 0.0;
  realtime spi_idle_from_ns = 0.0;

  // rises is the number of SCK rises before spi_cs_n goes high, or -1 for the whole frame.
  task automatic spi_frame(input logic [7:0] command, input logic [127:0] data_out, input int data_bits,
                           input int rises, output logic [127:0] data_in);
    bit is_read = command[7];
    int head_bits = is_read ? 16 : 8;
    int total = head_bits + data_bits;
    int count = (rises < 0) ? total : rises;
    logic [143:0] stream = '0;
    logic sampled;
    data_in = '0;

    for (int i = 0; i < 8; i++) stream[143 - i] = command[7 - i];
    if (!is_read)
      for (int i = 0; i < data_bits; i++) stream[135 - i] = data_out[data_bits - 1 - i];

    if ($realtime < spi_idle_from_ns + SCK_PERIOD_NS) #(spi_idle_from_ns + SCK_PERIOD_NS - $realtime);
    @(posedge core_clk);
    #(sck_phase_ns);
    if (armed && spi_miso !== 1'b0) fail("spi_miso not low while spi_cs_n is high");

    spi_cs_n = 1'b0;
    spi_mosi = stream[143];
    for (int i = 0; i < count; i++) begin
      #(SCK_PERIOD_NS / 2.0);
      sampled = spi_miso;
      spi_sck = 1'b1;
      if (is_read && i >= 16) data_in = {data_in[126:0], sampled};
      else if (i < head_bits && sampled !== 1'b0)
        fail($sformatf("spi_miso high at SCK rise %0d of command %02h", i + 1, command));
      #(SCK_PERIOD_NS / 2.0);
      spi_sck = 1'b0;
      if (i == count - 1) spi_cs_n = 1'b1;
      else spi_mosi = stream[142 - i];
    end
    if (count == 0) begin
      #(SCK_PERIOD_NS / 2.0);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    spi_idle_from_ns = $realtime;
    spi_frames++;
  endtask

  // REGISTER ACCESS
  logic [31:0] written [128];
  logic [31:0] control_value = '0;
  bit control_written = 1'b0;

  function automatic void forget_writes();
    foreach (written[i]) written[i] = '0;
    control_value = '0;
    control_written = 1'b0;
  endfunction

  task automatic reg_write(int address, logic [31:0] value);
    logic [127:0] unused;
    spi_frame({1'b0, 7'(address)}, {96'b0, value}, 32, -1, unused);
    written[address[6:0]] = value;
    if (address == ADDR_CONTROL) begin
      control_value = value;
      control_written = 1'b1;
      if (value[1] || !value[0]) burst_held = 1'b0;
    end
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    logic [127:0] word;
    spi_frame({1'b1, 7'(address)}, '0, 32, -1, word);
    value = word[31:0];
  endtask

  task automatic check_read(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    registers_checked++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h read %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic check_report(logic [127:0] expected, string what);
    logic [127:0] value;
    spi_frame(8'h80 | 8'(ADDR_REPORT), '0, 128, -1, value);
    reports_checked++;
    if (value !== expected)
      fail($sformatf("%s: report read %032h, expected %032h", what, value, expected));
  endtask

  task automatic abort_frame(int command, int rises, logic [31:0] data);
    logic [127:0] unused;
    spi_frame(8'(command), {96'b0, data}, 32, rises, unused);
  endtask

  // IRQ AND FRAME TIME STATE
  realtime irq_rise_ns = 0.0;
  int irq_rise_reset = 0;
  bit frame_pending = 1'b0;
  realtime frame_start_ns = 0.0;
  longint frames_timed = 0;
  longint longest_frame = 0;
  realtime latest_frame_ns = 0.0;
  bit frame_time_wanted = 1'b0;

  // RESET
  // The ADC reset hold starts low whenever RX_ENABLE starts at 0, and the SPI frame clear
  // starts low with spi_cs_n high, so neither falls at power-on. With their clocks stopped
  // those flops would keep their start values, so adc_clk and spi_sck get two edges while
  // rst_n is low.
  task automatic pulse_stopped_clocks();
    repeat (2) begin
      adc_clk = 1'b1;
      spi_sck = 1'b1;
      #(BURST_PERIOD_NS / 2.0);
      adc_clk = 1'b0;
      spi_sck = 1'b0;
      #(BURST_PERIOD_NS / 2.0);
    end
  endtask

  task automatic chip_reset();
    stop_adc();
    @(negedge core_clk);
    rst_n = 1'b0;
    reset_count++;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    forget_writes();
    frame_pending = 1'b0;
    burst_held = 1'b0;
  endtask

  // ENABLE AND DISABLE
  function automatic logic [31:0] enabled_control();
    return control_written ? (control_value | RX_ENABLE) : (RX_ENABLE | IRQ_REPORT_EN | IRQ_ERROR_EN);
  endfunction

  task automatic enable_receiver();
    stop_adc();
    prepare_restart();
    reg_write(ADDR_CONTROL, enabled_control());
    repeat (ENABLE_WAIT_CYCLES) @(posedge core_clk);
    run_adc();
  endtask

  task automatic disable_receiver();
    stop_adc();
    reg_write(ADDR_CONTROL, control_value & ~RX_ENABLE);
  endtask

  // STROBE MONITORS
  longint pd_expected[$];
  longint sfd_expected[$];
  int pd_seen = 0;
  int sfd_seen = 0;
  realtime strobe_rise_ns [2];
  int strobe_rise_reset [2];
  real worst_latency [2];
  longint strobes_checked = 0;

  function automatic void strobe_rose(int kind);
    string name = (kind == 1) ? "sfd" : "pd";
    longint sample;
    longint word;
    real latency;
    realtime presented_ns;
    strobe_rise_ns[kind] = $realtime;
    strobe_rise_reset[kind] = reset_count;
    if ((kind ? sfd_seen : pd_seen) >= (kind ? sfd_expected.size() : pd_expected.size())) begin
      fail($sformatf("strobe_%s rose with no %s expected", name, name));
      return;
    end
    sample = kind ? sfd_expected[sfd_seen] : pd_expected[pd_seen];
    if (kind) sfd_seen++;
    else pd_seen++;
    strobes_checked++;
    word = sample / 5;
    if (word_sample_ns[word] > 0.0) begin
      presented_ns = word_sample_ns[word] - ADC_PERIOD_NS;
    end else if (kind == 1 && words_sampled > 0 && word - words_sampled < SFD_LEAD_WORDS) begin
      presented_ns = last_edge_ns + (word - words_sampled) * ADC_PERIOD_NS;
    end else begin
      fail($sformatf("strobe_%s for sample %0d rose before word %0d reached the pads", name, sample, word));
      return;
    end
    latency = ($realtime + PAD_DELAY_NS - presented_ns) / core_period_ns;
    $display("BENCH STROBE %s sample %0d position %0d latency %0.2f", name, sample, sample % 5, latency);
    if (latency > worst_latency[kind]) worst_latency[kind] = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("strobe_%s for sample %0d: latency %0.2f cycles, limit %0d", name, sample, latency, LATENCY_LIMIT));
  endfunction

  function automatic void strobe_fell(int kind);
    string name = (kind == 1) ? "sfd" : "pd";
    real cycles = ($realtime - strobe_rise_ns[kind]) / core_period_ns;
    if (strobe_rise_reset[kind] != reset_count) return;
    if (cycles < STROBE_CYCLES - 0.01 || cycles > STROBE_CYCLES + 0.01)
      fail($sformatf("strobe_%s high for %0.2f core cycles", name, cycles));
  endfunction

  always @(posedge strobe_pd) if (armed) strobe_rose(0);
  always @(negedge strobe_pd) if (armed) strobe_fell(0);
  always @(posedge strobe_sfd) if (armed) strobe_rose(1);
  always @(negedge strobe_sfd) if (armed) strobe_fell(1);

  // IRQ AND FRAME TIME MONITORS
  always @(posedge strobe_sfd) begin
    if (armed && !irq) begin
      frame_pending = 1'b1;
      frame_start_ns = $realtime;
    end
  end

  always @(posedge irq) begin
    if (armed) begin
      irq_rise_ns = $realtime;
      irq_rise_reset = reset_count;
      if (frame_pending) begin
        automatic longint cycles = longint'(($realtime - frame_start_ns) / core_period_ns);
        frame_pending = 1'b0;
        latest_frame_ns = $realtime - frame_start_ns;
        frames_timed++;
        if (cycles > longest_frame) longest_frame = cycles;
      end
    end
  end

  always @(negedge irq) begin
    if (armed && irq_rise_reset == reset_count && irq_rise_ns > 0.0) begin
      automatic real cycles = ($realtime - irq_rise_ns) / core_period_ns;
      if (cycles < IRQ_MIN_CYCLES - 0.01) fail($sformatf("irq high for only %0.2f core cycles", cycles));
    end
  end

  // WAITS
  function automatic bit stalled(realtime began_ns, realtime progress_ns);
    realtime since_ns = (progress_ns > began_ns) ? progress_ns : began_ns;
    return ($realtime - since_ns) > STALL_CYCLES * core_period_ns;
  endfunction

  task automatic wait_queue(int count, string where);
    realtime began_ns = $realtime;
    logic [31:0] status;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[8:0] >= count) return;
      if (stalled(began_ns, last_file_word_ns)) begin
        fail($sformatf("%s: queue count stayed at %0d, waiting for %0d", where, status[8:0], count));
        return;
      end
    end
  endtask

  task automatic wait_irq(string where);
    realtime began_ns = $realtime;
    while (irq !== 1'b1) begin
      @(posedge core_clk);
      if (stalled(began_ns, last_file_word_ns)) begin
        fail($sformatf("%s: irq never rose", where));
        return;
      end
    end
  endtask

  task automatic check_irq(logic level, string where);
    repeat (IRQ_SETTLE_CYCLES) @(posedge core_clk);
    if (irq !== level) fail($sformatf("%s: irq is %b, expected %b", where, irq, level));
  endtask

  // The read starts at a core edge, so its last SCK rise lands 143.5 SCK periods later, just
  // before the core edge that lies the latest frame time plus delta after the strobe_sfd rise.
  task automatic report_at_push(int number, int delta, logic [127:0] expected, string where);
    realtime began_ns = $realtime;
    realtime start_ns;
    logic [127:0] value;
    while (sfd_seen < number) begin
      @(posedge core_clk);
      if (stalled(began_ns, last_file_word_ns)) begin
        fail($sformatf("%s: strobe_sfd %0d never rose", where, number));
        return;
      end
    end
    if (latest_frame_ns <= 0.0) begin
      fail($sformatf("%s: no frame time measured yet", where));
      return;
    end
    start_ns = strobe_rise_ns[1] + latest_frame_ns + delta * core_period_ns
             - $ceil(143.5 * SCK_PERIOD_NS / core_period_ns) * core_period_ns;
    if (sfd_seen > number || $realtime > start_ns - core_period_ns || sck_phase_ns != 0.0) begin
      fail($sformatf("%s: the read cannot start in time at SCK phase 0", where));
      return;
    end
    #(start_ns - core_period_ns / 2.0 - $realtime);
    spi_frame(8'h80 | 8'(ADDR_REPORT), '0, 128, -1, value);
    reports_checked++;
    if (value !== expected)
      fail($sformatf("%s: report read %032h, expected %032h", where, value, expected));
  endtask

  task automatic wait_word(longint word, string where);
    realtime began_ns = $realtime;
    while (words_sampled <= word) begin
      @(posedge core_clk);
      if (stalled(began_ns, last_any_word_ns)) begin
        fail($sformatf("%s: word %0d never reached the pads", where, word));
        return;
      end
    end
  endtask

  // DIRECTED CHECKS
  function automatic logic [31:0] pattern(int address, int round);
    return (32'h9E3779B9 * (round + 1)) ^ (32'h01010101 * address) ^ (round[0] ? 32'hFFFFFFFF : 32'h0);
  endfunction

  task automatic restore_registers();
    for (int i = 0; i < RW_COUNT; i++) reg_write(RW_ADDR[i], RW_RESET[i]);
  endtask

  task automatic check_reset_values(string what);
    check_read(ADDR_ID, ID_VALUE, '1, what);
    check_read(ADDR_STATUS, '0, 32'h000003FF, what);
    check_read(ADDR_ERRORS, '0, '1, what);
    check_read('h0D, '0, '1, what);
    check_read('h0E, '0, 32'h000000FF, what);
    check_read('h0F, '0, '1, what);
    check_read(ADDR_FRAME_COUNT, '0, '1, what);
    check_read(ADDR_RX_STATUS, '0, '1, what);
    for (int i = 0; i < RW_COUNT; i++) check_read(RW_ADDR[i], RW_RESET[i], RW_MASK[i], what);
    check_report('0, what);
  endtask

  task automatic directed_spi();
    int unlisted [5] = '{'h04, 'h11, 'h1F, 'h2D, 'h7F};
    check_reset_values("reset values");

    for (int phase = 0; phase < 8; phase++) begin
      string what = $sformatf("SCK phase %0d/8", phase);
      sck_phase_ns = core_period_ns * phase / 8.0;
      check_read(ADDR_ID, ID_VALUE, '1, what);

      for (int i = 0; i < RW_COUNT; i++) begin
        logic [31:0] value = pattern(RW_ADDR[i], phase);
        if (RW_ADDR[i] == ADDR_CONTROL) value &= RW_KEEP[i];
        reg_write(RW_ADDR[i], value);
        check_read(RW_ADDR[i], value & RW_KEEP[i], RW_MASK[i], what);
      end
      for (int i = 0; i < RW_COUNT; i++) begin
        logic [31:0] value = pattern(RW_ADDR[i], phase + 8);
        if (RW_ADDR[i] == ADDR_CONTROL) value &= RW_KEEP[i];
        reg_write(RW_ADDR[i], value);
      end
      for (int i = 0; i < RW_COUNT; i++) begin
        logic [31:0] value = pattern(RW_ADDR[i], phase + 8);
        check_read(RW_ADDR[i], value & RW_KEEP[i], RW_MASK[i], what);
      end

      foreach (unlisted[i]) begin
        reg_write(unlisted[i], pattern(unlisted[i], phase));
        check_read(unlisted[i], '0, '1, what);
      end
      check_read(ADDR_ID, ID_VALUE, '1, what);
    end

    sck_phase_ns = 0.0;
    restore_registers();
    for (int i = 0; i < RW_COUNT; i++) check_read(RW_ADDR[i], RW_RESET[i], RW_MASK[i], "restored");
  endtask

  task automatic directed_csabort();
    int cuts [8] = '{0, 1, 7, 8, 9, 16, 24, 39};
    int targets [2] = '{ADDR_BEACON_LOCAL_LO, ADDR_CODE0};
    int read_cuts [4] = '{4, 12, 17, 47};
    foreach (cuts[c]) begin
      foreach (targets[t]) begin
        string what = $sformatf("write to %02h cut after %0d rises", targets[t], cuts[c]);
        logic [31:0] kept = pattern(targets[t], c);
        sck_phase_ns = core_period_ns * c / 8.0;
        reg_write(targets[t], kept);
        abort_frame(targets[t], cuts[c], ~kept);
        check_read(targets[t], kept, '1, what);
      end
    end
    foreach (read_cuts[c]) begin
      abort_frame(8'h80 | ADDR_ID, read_cuts[c], '0);
      check_read(ADDR_ID, ID_VALUE, '1, $sformatf("read cut after %0d rises", read_cuts[c]));
    end
    sck_phase_ns = 0.0;
    reg_write(ADDR_BEACON_LOCAL_LO, '0);
    reg_write(ADDR_CODE0, '0);
  endtask

  // The access right after each reset starts within the first SCK period after rst_n rises.
  task automatic directed_chipreset();
    for (int round = 0; round < 4; round++) begin
      string what = $sformatf("first access after chip reset %0d", round);
      sck_phase_ns = core_period_ns * round / 4.0;
      chip_reset();
      check_read(ADDR_ID, ID_VALUE, '1, what);
      chip_reset();
      reg_write(round[0] ? ADDR_CODE0 : ADDR_BEACON_LOCAL_LO, pattern(ADDR_CODE0, round));
      check_read(round[0] ? ADDR_CODE0 : ADDR_BEACON_LOCAL_LO, pattern(ADDR_CODE0, round), '1, what);
      chip_reset();
      check_read(round[0] ? ADDR_CODE0 : ADDR_BEACON_LOCAL_LO, '0, '1, $sformatf("cleared by chip reset %0d", round));
    end
    sck_phase_ns = 0.0;
  endtask

  // A write frame that begins while rst_n is low, with one SCK rise or more before the release.
  // Every byte of the frame is 0x08, so frame logic that starts counting at a later rise parses
  // a write of BEACON_LOCAL_LO, CODE0 or CONTROL (the start rise modulo 8 being 0, 2 or 5).
  // The frame began in reset, so nothing may be written.
  task automatic directed_reset_in_frame();
    for (int release_rise = 1; release_rise <= 16; release_rise++) begin
      string what = $sformatf("rst_n released half an SCK period before rise %0d of a frame that began in reset", release_rise + 1);
      stop_adc();
      @(negedge core_clk);
      rst_n = 1'b0;
      reset_count++;
      repeat (RESET_CYCLES) @(negedge core_clk);
      #(sck_phase_ns);
      spi_cs_n = 1'b0;
      spi_mosi = 1'b0;
      for (int i = 0; i < 96; i++) begin
        if (i == release_rise) rst_n = 1'b1;
        #(SCK_PERIOD_NS / 2.0);
        spi_sck = 1'b1;
        #(SCK_PERIOD_NS / 2.0);
        spi_sck = 1'b0;
        if (i == 95) spi_cs_n = 1'b1;
        else spi_mosi = ((i + 1) % 8 == 4);
      end
      spi_mosi = 1'b0;
      spi_idle_from_ns = $realtime;
      spi_frames++;
      forget_writes();
      frame_pending = 1'b0;
      burst_held = 1'b0;
      for (int i = 0; i < RW_COUNT; i++) check_read(RW_ADDR[i], RW_RESET[i], RW_MASK[i], what);
    end
  endtask

  // In test_mode the ADC domain runs on core_clk and is reset straight from rst_n, so with
  // rst_n low it must write nothing. After the release it sees fewer edges than the FIFO
  // has entries before test_mode is cleared again, and no word can have been dropped.
  // Clearing test_mode at a falling core_clk edge, with adc_clk and spi_sck low, gives the
  // clock muxes no rising edge.
  task automatic directed_test_mode();
    logic [31:0] detect = pattern(ADDR_DETECT_CONFIG, 1) & DETECT_CONFIG_MASK;
    check_read(ADDR_ERRORS, '0, '1, "errors before test_mode");
    reg_write(ADDR_DETECT_CONFIG, detect);
    check_read(ADDR_DETECT_CONFIG, detect, '1, "DETECT_CONFIG before test_mode");

    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b0;
    reset_count++;
    repeat (2 * RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (TEST_RELEASE_CYCLES) @(negedge core_clk);
    test_mode = 1'b0;
    forget_writes();
    repeat (4) @(negedge core_clk);

    check_read(ADDR_ERRORS, '0, 32'h1, "FIFO_OVERFLOW after rst_n in test_mode");
    check_read(ADDR_DETECT_CONFIG, DETECT_CONFIG_RESET, '1, "DETECT_CONFIG after rst_n in test_mode");
    check_read(ADDR_CONTROL, '0, '1, "CONTROL after rst_n in test_mode");
    check_read(ADDR_FRAME_COUNT, '0, '1, "FRAME_COUNT after rst_n in test_mode");
  endtask

  // In test_mode the SPI domain runs on core_clk with the chip-select clear blocked, so a write
  // frame is clocked in on core_clk straight after rst_n. The ADC side writes a word of five
  // samples every cycle and the gearbox takes four, so the FIFO overflows, and the beats that
  // did reach rx_core stop when test_mode is cleared with the receiver disabled, which is a
  // time loss. Both edges of test_mode fall on a low core_clk with adc_clk and spi_sck low.
  task automatic directed_test_mode_traffic();
    logic [31:0] code = pattern(ADDR_CODE0, 5);
    logic [39:0] frame = {8'(ADDR_CODE0), code};

    @(negedge core_clk);
    spi_cs_n = 1'b0;
    test_mode = 1'b1;
    repeat (4) @(negedge core_clk);
    rst_n = 1'b0;
    reset_count++;
    repeat (2 * RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = frame[i];
      @(negedge core_clk);
    end
    spi_mosi = 1'b0;
    repeat (TEST_TRAFFIC_CYCLES) @(negedge core_clk);
    test_mode = 1'b0;
    spi_cs_n = 1'b1;
    forget_writes();
    repeat (TIME_LOSS_WAIT_CYCLES) @(negedge core_clk);

    check_read(ADDR_ERRORS, FIFO_OVERFLOW | TIME_LOST, FIFO_OVERFLOW | TIME_LOST, "FIFO and time loss after traffic in test_mode");
    check_read(ADDR_CODE0, code, '1, "CODE0 written on core_clk in test_mode");
  endtask

  // While scan_en is high every clock gate of rx_core is open, and its configuration registers,
  // which load through those gates, all take the word of the latest register write.
  task automatic directed_scan_enable();
    logic [31:0] word = pattern(ADDR_CODE0, 6);
    for (int i = 0; i < RW_COUNT; i++) begin
      if (RW_ADDR[i] >= ADDR_CODE0) reg_write(RW_ADDR[i], pattern(RW_ADDR[i], 7) & RW_KEEP[i]);
    end
    for (int i = 0; i < RW_COUNT; i++) begin
      if (RW_ADDR[i] >= ADDR_CODE0)
        check_read(RW_ADDR[i], pattern(RW_ADDR[i], 7) & RW_KEEP[i], RW_MASK[i], "before scan_en");
    end

    @(negedge core_clk);
    scan_en = 1'b1;
    reg_write(ADDR_CODE0, word);
    repeat (8) @(negedge core_clk);
    scan_en = 1'b0;

    for (int i = 0; i < RW_COUNT; i++) begin
      if (RW_ADDR[i] >= ADDR_CODE0)
        check_read(RW_ADDR[i], word & RW_KEEP[i], RW_MASK[i], "gated register after a write with scan_en high");
    end
  endtask

  task automatic directed_rxreset();
    for (int round = 0; round < 2; round++) begin
      string what = $sformatf("receive reset %0d", round);
      sck_phase_ns = core_period_ns * round / 2.0;

      reg_write(ADDR_CONTROL, RX_RESET);
      check_read(ADDR_STATUS, 32'h400, 32'h400, {what, ", in reset"});
      reg_write(ADDR_BEACON_LOCAL_LO, pattern(ADDR_BEACON_LOCAL_LO, round));
      check_read(ADDR_FRAME_COUNT, '0, '1, {what, ", in reset"});
      reg_write(ADDR_CONTROL, '0);
      check_read(ADDR_BEACON_LOCAL_LO, '0, '1, {what, ", beacon write during reset"});

      reg_write(ADDR_CONTROL, RX_RESET);
      reg_write(ADDR_CONTROL, '0);
      reg_write(ADDR_BEACON_LOCAL_LO, pattern(ADDR_BEACON_LOCAL_LO, round + 2));
      check_read(ADDR_BEACON_LOCAL_LO, pattern(ADDR_BEACON_LOCAL_LO, round + 2), '1, {what, ", first write after it"});
      check_read(ADDR_STATUS, '0, 32'h400, {what, ", released"});
      reg_write(ADDR_BEACON_LOCAL_LO, '0);
    end
    sck_phase_ns = 0.0;
  endtask

  // SCRIPT
  string script_lines[$];

  task automatic load_script(string path);
    int file = $fopen(path, "r");
    string line;
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) script_lines.push_back(line);
    $fclose(file);
  endtask

  function automatic logic [127:0] argument(word_list words, int index, string where, bit force_hex = 1'b0);
    bit ok;
    logic [127:0] value;
    if (index >= words.size()) begin
      fail($sformatf("%s: missing argument", where));
      return '0;
    end
    value = parse_number(words[index], force_hex, ok);
    if (!ok) fail($sformatf("%s: bad number '%s'", where, words[index]));
    return value;
  endfunction

  // Strobe expectations and the frame-time flag are taken before the stream starts.
  function automatic longint scan_script();
    longint wait_total = 0;
    foreach (script_lines[i]) begin
      word_list words = split_words(script_lines[i]);
      string where = $sformatf("script line %0d", i + 1);
      longint sample;
      if (words.size() == 0) continue;
      if (words[0] == "pd" || words[0] == "sfd") begin
        sample = longint'(argument(words, 1, where));
        word_sample_ns[sample / 5] = 0.0;
        if (words[0] == "pd") pd_expected.push_back(sample);
        else sfd_expected.push_back(sample);
      end else if (words[0] == "frame_time") begin
        frame_time_wanted = 1'b1;
      end else if (words[0] == "wait_cycles") begin
        wait_total += longint'(argument(words, 1, where));
      end
    end
    return wait_total;
  endfunction

  task automatic run_command(word_list words, string where);
    string command = words[0];
    case (command)
      "write": begin
        int address = int'(argument(words, 1, where));
        logic [31:0] value = 32'(argument(words, 2, where));
        bit leaving_reset = (address == ADDR_CONTROL) && control_value[1] && !value[1];
        reg_write(address, value);
        if (leaving_reset) check_read(ADDR_FRAME_COUNT, '0, '1, {where, ", first access after receive reset"});
      end
      "read": check_read(int'(argument(words, 1, where)), 32'(argument(words, 2, where)), '1, where);
      "read_mask": check_read(int'(argument(words, 1, where)), 32'(argument(words, 2, where)), 32'(argument(words, 3, where)), where);
      "report": check_report(argument(words, 1, where, 1'b1), where);
      "report_empty": check_report('0, where);
      "report_at_push": report_at_push(int'(argument(words, 1, where)), int'(signed'(argument(words, 2, where))),
                                       argument(words, 3, where, 1'b1), where);
      "irq": begin
        logic [127:0] level = argument(words, 1, where);
        if (level > 1) fail($sformatf("%s: irq level must be 0 or 1", where));
        else check_irq(level[0], where);
      end
      "start", "enable": enable_receiver();
      "disable": disable_receiver();
      "stop_adc": stop_adc();
      "adc_burst": adc_burst(int'(argument(words, 1, where)), where);
      "run_adc": run_adc();
      "wait_word": wait_word(longint'(argument(words, 1, where)), where);
      "wait_irq": wait_irq(where);
      "wait_queue": wait_queue(int'(argument(words, 1, where)), where);
      "wait_cycles": repeat (int'(argument(words, 1, where))) @(posedge core_clk);
      "chip_reset": begin
        chip_reset();
        check_read(ADDR_ID, ID_VALUE, '1, {where, ", first access after chip reset"});
      end
      "cs_abort": begin
        int address = int'(argument(words, 1, where));
        abort_frame(address, int'(argument(words, 2, where)), ~written[address[6:0]]);
      end
      "sck_phase": sck_phase_ns = real'(argument(words, 1, where)) / 1000.0;
      "pd", "sfd", "frame_time": ;
      default: fail($sformatf("%s: unknown command '%s'", where, command));
    endcase
  endtask

  task automatic run_script();
    foreach (script_lines[i]) begin
      word_list words = split_words(script_lines[i]);
      if (words.size() == 0) continue;
      run_command(words, $sformatf("script line %0d (%s)", i + 1, words[0]));
      if (failures >= FAILURE_LIMIT) return;
    end
  endtask

  // END OF RUN
  function automatic string latency_text(int kind);
    return (worst_latency[kind] < -1.0e8) ? "none" : $sformatf("%0.2f", worst_latency[kind]);
  endfunction

  task automatic finish_run();
    if (finished) return;
    if (pd_seen < pd_expected.size())
      fail($sformatf("%0d of %0d strobe_pd pulses missing", pd_expected.size() - pd_seen, pd_expected.size()));
    if (sfd_seen < sfd_expected.size())
      fail($sformatf("%0d of %0d strobe_sfd pulses missing", sfd_expected.size() - sfd_seen, sfd_expected.size()));
    if (frame_time_wanted && frames_timed == 0) fail("frame_time: no frame was timed");

    $display("BENCH SUMMARY test %s: %0d core cycles, %0d SPI frames, %0d reports, %0d register reads",
             test_name, core_cycles, spi_frames, reports_checked, registers_checked);
    $display("BENCH SUMMARY strobes %0d (pd %0d, sfd %0d), worst latency pd %s, sfd %s cycles (limit %0d)",
             strobes_checked, pd_seen, sfd_seen, latency_text(0), latency_text(1), LATENCY_LIMIT);
    if (frame_time_wanted && frames_timed > 0) begin
      $display("BENCH SUMMARY frames timed %0d, longest %0d cycles", frames_timed, longest_frame);
      $display("FIGURE frame_cycles %0d", longest_frame);
    end
    finished = 1'b1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (watchdog_set);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.3f ms of simulated time", watchdog_ns / 1.0e6));
    finish_run();
  end

  always @(posedge core_clk) begin
    if (failures >= FAILURE_LIMIT && !finished) finish_run();
  end

  // MAIN
  initial begin
    longint wait_total;
    real watchdog_ms = 0.0;
    core_period_ns = read_period();
    strobe_rise_ns = '{0.0, 0.0};
    strobe_rise_reset = '{0, 0};
    worst_latency = '{-1.0e9, -1.0e9};
    forget_writes();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (test_name == "") begin
      fail("no +test=NAME given");
      finish_run();
    end

    load_words({case_folder, "/", test_name, "/adc.hex"});
    load_script({case_folder, "/", test_name, "/script.txt"});
    wait_total = scan_script();
    $display("BENCH INFO test %s: %0d ADC words, %0d script lines, strobes listed pd %0d sfd %0d, core period %0.3f ns",
             test_name, stream_words.size(), script_lines.size(), pd_expected.size(), sfd_expected.size(), core_period_ns);

    watchdog_ns = 5.0e6 + 2.0 * stream_words.size() * ADC_PERIOD_NS + 2.0e4 * script_lines.size()
                + 2.0 * wait_total * core_period_ns;
    if ($value$plusargs("watchdog_ms=%f", watchdog_ms)) watchdog_ns = watchdog_ms * 1.0e6;
    watchdog_set = 1'b1;
    if (failures > 0) finish_run();

    // Asynchronous resets need a falling edge, which a start at zero never gives. Holding
    // rst_n high for a few cycles first lets the reset synchronizers rise, so that their
    // outputs fall with rst_n and the clock-gated registers are reset too. The first pulse
    // clears RX_RESET, which may start high and hold the receive synchronizer low, so the
    // second one is needed for the receive-path reset to fall.
    repeat (2) begin
      repeat (8) @(negedge core_clk);
      rst_n = 1'b0;
      repeat (RESET_CYCLES / 2) @(negedge core_clk);
      pulse_stopped_clocks();
      repeat (RESET_CYCLES - RESET_CYCLES / 2) @(negedge core_clk);
      rst_n = 1'b1;
    end
    repeat (4) @(negedge core_clk);
    armed = 1'b1;

    case (test_name)
      "spi": directed_spi();
      "csabort": directed_csabort();
      "chipreset": begin
        directed_chipreset();
        directed_reset_in_frame();
        directed_test_mode();
        directed_test_mode_traffic();
        chip_reset();
        directed_scan_enable();
      end
      "rxreset": directed_rxreset();
      default: ;
    endcase
    if (test_name == "spi" || test_name == "csabort" || test_name == "chipreset" || test_name == "rxreset") chip_reset();

    run_script();
    repeat (8 * STROBE_CYCLES) @(posedge core_clk);
    finish_run();
  end

endmodule

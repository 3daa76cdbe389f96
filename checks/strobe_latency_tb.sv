`timescale 1ns/1ps

module strobe_latency_tb;

  localparam real CORE_PERIOD_NS = 7.3;
  localparam real ADC_PERIOD_NS = 10.016;
  localparam real SCK_PERIOD_NS = 50.0;
  localparam real ADC_DATA_DELAY_NS = 1.0;   // the ADC bus minimum input delay
  localparam int RESET_CYCLES = 10;
  localparam int ENABLE_WAIT_CYCLES = 20;
  localparam int TAIL_CYCLES = 200;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_STROBES = 64;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic adc_clk = 1'b0;
  logic [29:0] adc_data = '0;
  logic spi_cs_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire spi_miso;
  wire strobe_pd;
  wire strobe_sfd;
  wire irq;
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

`ifdef SDF
  initial $sdf_annotate(`SDF, dut);
`endif

  // +annotate_only ends the run once the SDF is read, so that the check
  // can read the annotation's messages before the long runs
  initial if ($test$plusargs("annotate_only")) begin
    #1;
    $display("STROBE ANNOTATED");
    $finish;
  end

  // SETTINGS
  string case_folder;
  real offset_ns = 1.001;
  real pad_ns = 0.0;

  // CASE
  logic [29:0] words [MAX_WORDS];
  int word_count = 0;
  int expected_decided [2][MAX_STROBES];
  int expected_sample [2][MAX_STROBES];
  int expected_count [2] = '{0, 0};
  int seen [2] = '{0, 0};
  int failures = 0;

  function automatic int read_words(string path);
    int file = $fopen(path, "r");
    int value;
    if (file == 0) return -1;
    while ($fscanf(file, "%h\n", value) == 1 && word_count < MAX_WORDS) begin
      words[word_count] = value;
      word_count++;
    end
    $fclose(file);
    return word_count;
  endfunction

  function automatic int read_strobes(string path);
    int file = $fopen(path, "r");
    string kind;
    int decided;
    int sample;
    if (file == 0) return -1;
    while ($fscanf(file, "%s %d %d\n", kind, decided, sample) == 3) begin
      int index = (kind == "sfd") ? 1 : 0;
      expected_decided[index][expected_count[index]] = decided;
      expected_sample[index][expected_count[index]] = sample;
      expected_count[index]++;
    end
    $fclose(file);
    return expected_count[0] + expected_count[1];
  endfunction

  // CORE CLOCK
  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  // ADC STREAM
  // Word n is sampled at the third rising edge after the start plus n, as
  // after the receiver is enabled with adc_clk stopped. It is presented one
  // input delay after the edge before.
  bit adc_run = 1'b0;
  int words_sampled = 0;
  realtime sampled_ns [MAX_WORDS];

  initial begin
    int edge_count = 0;
    wait (adc_run);
    forever begin
      adc_clk = 1'b1;
      if (edge_count >= 2 && edge_count - 2 < word_count) begin
        sampled_ns[edge_count - 2] = $realtime;
        words_sampled = edge_count - 1;
      end
      edge_count++;
      #(ADC_DATA_DELAY_NS);
      adc_data = (edge_count >= 2 && edge_count - 2 < word_count) ? words[edge_count - 2] : '0;
      #(ADC_PERIOD_NS / 2.0 - ADC_DATA_DELAY_NS);
      adc_clk = 1'b0;
      #(ADC_PERIOD_NS / 2.0);
    end
  end

  // SPI HOST
  task automatic spi_write(logic [6:0] address, logic [31:0] data);
    logic [39:0] frame = {1'b0, address, data};
    @(posedge core_clk);
    spi_cs_n = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SCK_PERIOD_NS / 2.0);
      spi_sck = 1'b1;
      #(SCK_PERIOD_NS / 2.0);
      spi_sck = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SCK_PERIOD_NS);
  endtask

  // STROBES
  // Latency counts from the deciding symbol's last sample, which for
  // strobe_pd is the last of the window that raised PD and for strobe_sfd the
  // last of the transmitted SFD. A sample is taken to be at the pads from the
  // edge before the one that samples its word, the earliest the transceiver
  // can launch it.
  //
  // strobe_sfd's window can end well before the SFD end, so the strobe can
  // rise before the SFD end's word is sampled. The early test therefore uses
  // the deciding window's last word, and the SFD end's time comes from the
  // ADC clock, which runs without a gap.
  task automatic strobe_rose(int kind);
    string name = kind ? "sfd" : "pd";
    int decided;
    int sample;
    real arrived_ns;
    real latency;
    if (seen[kind] >= expected_count[kind]) begin
      $display("STROBE EXTRA %s at %0.3f ns", name, $realtime);
      failures++;
      return;
    end
    decided = expected_decided[kind][seen[kind]];
    sample = expected_sample[kind][seen[kind]];
    seen[kind]++;
    if (decided / 5 >= word_count || sampled_ns[decided / 5] == 0.0) begin
      $display("STROBE EARLY %s decided at sample %0d rose at %0.3f ns before its word was sampled",
               name, decided, $realtime);
      failures++;
      return;
    end
    arrived_ns = sampled_ns[0] + (sample / 5 - 1) * ADC_PERIOD_NS;
    latency = ($realtime + pad_ns - arrived_ns) / CORE_PERIOD_NS;
    $display("STROBE %s sample %0d decided %0d position %0d latency %0.3f", name, sample, decided, sample % 5,
             latency);
  endtask

  always @(posedge strobe_pd) if (adc_run) strobe_rose(0);
  always @(posedge strobe_sfd) if (adc_run) strobe_rose(1);

  always @(strobe_pd or strobe_sfd) begin
    if (adc_run && ((strobe_pd !== 1'b0 && strobe_pd !== 1'b1) || (strobe_sfd !== 1'b0 && strobe_sfd !== 1'b1))) begin
      $display("STROBE UNKNOWN pd %b sfd %b at %0.3f ns", strobe_pd, strobe_sfd, $realtime);
      failures++;
    end
  end

  // MAIN
  initial begin
    int file;
    int address;
    int data;
    logic [31:0] control = '0;

    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("STROBE SETUP no +case=FOLDER");
      $finish;
    end
    if (!$value$plusargs("offset_ns=%f", offset_ns)) offset_ns = 1.001;
    if (!$value$plusargs("pad_ns=%f", pad_ns)) pad_ns = 0.0;
    if (read_words({case_folder, "/adc.hex"}) <= 0 || read_strobes({case_folder, "/strobes.txt"}) <= 0) begin
      $display("STROBE SETUP cannot read the case in %s", case_folder);
      $finish;
    end

    repeat (8) @(negedge core_clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    file = $fopen({case_folder, "/writes.txt"}, "r");
    while ($fscanf(file, "%h %h\n", address, data) == 2) begin
      spi_write(address[6:0], data);
      if (address == 1) control = data;
    end
    $fclose(file);
    spi_write(7'h01, control | 32'h1);
    repeat (ENABLE_WAIT_CYCLES) @(posedge core_clk);
    #(offset_ns);
    adc_run = 1'b1;

    wait (words_sampled >= word_count);
    repeat (TAIL_CYCLES) @(posedge core_clk);
    for (int kind = 0; kind < 2; kind++) begin
      if (seen[kind] != expected_count[kind]) begin
        $display("STROBE MISSING %0d of %0d %s strobes", expected_count[kind] - seen[kind],
                 expected_count[kind], kind ? "sfd" : "pd");
        failures++;
      end
    end
    $display("STROBE SUMMARY offset %0.3f ns, pad %0.3f ns, %0d failures", offset_ns, pad_ns, failures);
    if (failures == 0) $display("STROBE DONE");
    else $display("STROBE FAILED");
    $finish;
  end

endmodule

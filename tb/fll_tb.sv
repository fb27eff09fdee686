// Chuncheonite-FLL chip testbench
`timescale 1ns/1ps

// channel count, set by the design file as for the chip
`ifndef NUM_CHANNELS
`define NUM_CHANNELS 48
`endif

module fll_tb;

  localparam int NUM_CHANNELS = `NUM_CHANNELS;

  localparam real LINK_PERIOD = 24.437;
  localparam real SPI_PERIOD = 100.0;
  localparam real DRIVE_DELAY = 2.5;
  localparam int MAX_ENTRIES = 4096;
  localparam int MAX_EPOCHS = 64;

  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CODE_PHASE = 8'h80;

  localparam logic [3:0] OP_WAIT = 4'd1;
  localparam logic [3:0] OP_DRAIN = 4'd2;
  localparam logic [3:0] OP_CHECK = 4'd3;
  localparam logic [3:0] OP_CORE_RESET = 4'd4;
  localparam logic [3:0] OP_LINK_RESET = 4'd5;
  localparam logic [3:0] OP_SPI = 4'd6;
  localparam logic [3:0] OP_CONFIG = 4'd7;

  localparam logic [19:0] NH20 = 20'b0000_0100_1101_0100_1110;

  // Chip pins
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic [15:0] in_data = 16'h0000;
  logic in_valid = 1'b0;
  wire [15:0] out_data;
  wire out_valid;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  fll_chip dut (
    .clk        (clk),
    .link_clk   (link_clk),
    .rst_n      (rst_n),
    .link_rst_n (link_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // Run selection
  string test_name = "smoke";
  real core_period = 7.519;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
  end

  function automatic logic pull_in_run();
    return test_name == "pull_in" || test_name == "pull_in_ki0";
  endfunction

  // runs whose frames the bench rebuilds from the chip's frequency words
  function automatic logic closed_loop();
    return test_name == "tracking" || pull_in_run();
  endfunction

  // Every reset, spi_cs_n included, starts inactive and is asserted before
  // the first clock edge, so that the asynchronous clears see an edge
  // whatever state the flops start in.
  initial begin
    #0.5;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    spi_cs_n = 1'b1;
  end

  // Clocks, with odd phase offsets so that the domains never share an edge
  initial begin
    #1.313;
    forever begin
      clk = 1'b1;
      #(core_period / 2.0);
      clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #5.171;
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  // What the checks inside the chip read and count (inside_checks.sv)
  real clk_rise_ns = -1.0;
  real link_clk_rise_ns = -1.0;
  real spi_sclk_rise_ns = -1.0;
  logic chip_idle = 1'b0;
  logic gates_forced = 1'b0;
  int synchronizer_stages = 0;
  int reset_releases = 0;
  int clock_gates = 0;
  int rtl_synchronizers = 0;
  int zero_probes = 0;
  int loop_results = 0;
  logic [7:0] probe_channel = 8'd0;
  logic probe_decision = 1'b0;
  logic probe_zero = 1'b0;
  real probe_ns = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;
  always @(posedge link_clk) link_clk_rise_ns = $realtime;
  always @(posedge spi_sclk) spi_sclk_rise_ns = $realtime;

  // Error reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (%0.1f ns)", test_name, message, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Either every check inside the chip came up, or none did because the chip is a netlist
  task automatic inside_census();
    if (synchronizer_stages == 0 && reset_releases == 0 && clock_gates == 0
        && rtl_synchronizers == 0) begin
      $display("inside checks: none, no kit cell of the RTL is instantiated (a netlist)");
    end else if (synchronizer_stages == 0 || reset_releases != 2 || clock_gates != 5
                 || rtl_synchronizers != 0 && zero_probes != 1) begin
      fail($sformatf("inside checks: %0d synchronizer stages, %0d reset releases, %0d clock gates and %0d loop probes, expected 2 releases, 5 gates and 1 probe in the RTL",
                     synchronizer_stages, reset_releases, clock_gates, zero_probes));
    end else begin
      $display("inside checks: %0d synchronizer stages, %0d reset releases, %0d clock gates, %0d loop probes",
               synchronizer_stages, reset_releases, clock_gates, zero_probes);
      if (gates_forced) begin
        $display("inside checks: CTRL.cg_force set, so the clock gates were not judged");
      end
    end
  endtask

  task automatic finish_run();
`ifdef INSIDE_CHECKS
    inside_census();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Watchdog. A DRAIN that sees no progress for this long has hung; the
  // overall limit only catches a script that never ends.
  localparam real STALL_NS = 150000.0;
  localparam real RUN_LIMIT_NS = 5.0e6;
  localparam real PULL_IN_RUN_LIMIT_NS = 12.0e6;
  real progress_ns = 0.0;

  initial begin
    real limit_ns;
    #0.2;
    limit_ns = pull_in_run() ? PULL_IN_RUN_LIMIT_NS : RUN_LIMIT_NS;
    #(limit_ns - 0.2);
    fail($sformatf("watchdog: run limit of %0.1f ms reached", limit_ns / 1.0e6));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [63:0] config_words [0:MAX_ENTRIES - 1];
  logic [63:0] frame_words [0:MAX_ENTRIES - 1];
  logic [63:0] expect_words [0:MAX_ENTRIES - 1];
  logic [63:0] sine_words [0:MAX_ENTRIES - 1];
  logic [63:0] channel_words [0:MAX_ENTRIES - 1];
  logic [63:0] other_words [0:MAX_ENTRIES - 1];
  int config_count;
  int frame_count;
  int expect_count;
  int other_count;

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // $readmemh needs the memory itself, so the file kind selects it
  localparam int CONFIG_FILE = 0;
  localparam int FRAMES_FILE = 1;
  localparam int EXPECT_FILE = 2;
  localparam int SINE_FILE = 3;
  localparam int CHANNELS_FILE = 4;
  localparam int OTHER_FILE = 5;

  // Revision B's vectors stand apart from those of the earlier releases, which stay as released.
  function automatic string cases_folder();
    return $sformatf("tests/cases/revb/channels%0d/", NUM_CHANNELS);
  endfunction

  task automatic read_vectors(input string name, input int kind, output int count);
    string path;
    string run;
    logic [63:0] first;

    run = test_name;
    if (test_name == "test_mode") begin
      run = "smoke";
    end
    if (test_name == "mbist_fault") begin
      run = "mbist";
    end
    path = {cases_folder(), run, "/", name};
    if (!file_exists(path)) begin
      fail({"cannot read ", path});
      finish_run();
    end
    case (kind)
      CONFIG_FILE: begin
        $readmemh(path, config_words);
        first = config_words[0];
      end
      FRAMES_FILE: begin
        $readmemh(path, frame_words);
        first = frame_words[0];
      end
      EXPECT_FILE: begin
        $readmemh(path, expect_words);
        first = expect_words[0];
      end
      SINE_FILE: begin
        $readmemh(path, sine_words);
        first = sine_words[0];
      end
      OTHER_FILE: begin
        $readmemh(path, other_words);
        first = other_words[0];
      end
      default: begin
        $readmemh(path, channel_words);
        first = channel_words[0];
      end
    endcase
    count = int'(first);
    if (first >= 64'(MAX_ENTRIES)) begin
      fail($sformatf("%s: bad entry count %0d", path, first));
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // SPI master
  // ---------------------------------------------------------------------------

  logic spi_flag;
  logic spi_taken = 1'b0;
  real spi_rise_ns = 0.0;

  // Mode 0. MOSI and CS_N change 30 ns after a rising edge. MISO is sampled
  // just before each rising edge, so it holds what the slave launched on the
  // previous one.
  task automatic spi_transfer(input logic read, input logic [7:0] address,
                              input logic [15:0] write_data, input int edges,
                              output logic [15:0] read_data);
    logic [39:0] shift_out;
    logic [39:0] shift_in;
    int last_edge;

    last_edge = read ? 40 : 32;
    if (edges > 0 && edges < last_edge) begin
      last_edge = edges;
    end
    shift_out = read ? {8'h80, address, 24'h000000} : {8'h00, address, write_data, 8'h00};
    shift_in = '0;

    while (spi_taken) begin
      #(SPI_PERIOD);
    end
    spi_taken = 1'b1;
    if (!read && address == REG_CTRL && last_edge == 32 && write_data[1]) begin
      gates_forced = 1'b1;
    end
    spi_mosi = shift_out[39];
    spi_cs_n = 1'b0;
    #(SPI_PERIOD / 2.0);
    for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
      shift_in[40 - edge_number] = spi_miso;
      spi_sclk = 1'b1;
      spi_rise_ns = $realtime;
      #(30.0);
      if (edge_number < 40) begin
        spi_mosi = shift_out[39 - edge_number];
      end
      #(SPI_PERIOD / 2.0 - 30.0);
      spi_sclk = 1'b0;
      if (edge_number < last_edge) begin
        #(SPI_PERIOD / 2.0);
      end
    end
    #(10.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);

    if (edges == 0) begin
      if (shift_in[39:24] !== 16'h0000) begin
        fail($sformatf("SPI %s of %02h: MISO %04h in command and address bytes, expected 0",
                       read ? "read" : "write", address, shift_in[39:24]));
      end
      if (!read && shift_in[23:8] !== 16'h0000) begin
        fail($sformatf("SPI write of %02h: MISO %04h during the data bytes, expected 0",
                       address, shift_in[23:8]));
      end
      if (read && shift_in[23:17] !== 7'h00) begin
        fail($sformatf("SPI read of %02h: turnaround byte %02h", address, shift_in[23:16]));
      end
    end
    spi_flag = shift_in[16];
    read_data = shift_in[15:0];
    spi_taken = 1'b0;
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_transfer(1'b0, address, value, 0, unused);
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [15:0] value);
    spi_transfer(1'b1, address, 16'h0000, 0, value);
    if (spi_flag !== 1'b0) begin
      fail($sformatf("SPI read of %02h: core-in-reset flag set with the core running", address));
    end
  endtask

  task automatic spi_check(input logic [7:0] address, input logic [15:0] mask,
                           input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, address,
                     value, expected, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output link monitor
  // ---------------------------------------------------------------------------

  logic monitor_on = 1'b0;
  logic checking = 1'b1;
  int checked_received = 0;
  int unchecked_received = 0;
  int frames_cut = 0;

  // Each channel keeps the index of its next expected frame in expect_words,
  // so that streams of different channels may interleave in any order.
  int next_expect [0:255];
  int results_seen [0:255];
  int unchecked_seen [0:255];
  logic [31:0] last_frequency [0:255];
  real last_input_edge [0:255];
  int latency_worst = 0;
  logic [63:0] latest_result = '0;
  real latest_result_edge = 0.0;
  real epoch_first [0:MAX_EPOCHS - 1];
  real epoch_last [0:MAX_EPOCHS - 1];
  int epoch_results [0:MAX_EPOCHS - 1];

  // An update that a CTRL write meets may see the old or the new value. other.hex gives the
  // frame of the old-value outcome for that update and each later one of its channel, and the
  // first frame of the channel picks the outcome that its later frames are checked against.
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_NEW = 1;
  localparam int OUTCOME_OLD = 2;
  int other_of [0:MAX_ENTRIES - 1];
  int outcome [0:255];
  logic write_sets_hold [0:255];

  // Once a channel of a closed-loop run misses expect.hex, its next frames are built from the
  // wrong frequency word, so every later result differs too. Only its first mismatch is reported
  // and the rest are counted, which lets the run reach its own checks.
  int loop_mismatches [0:255];

  function automatic int find_expect(input int channel, input int from);
    for (int k = from; k <= expect_count; k++) begin
      if (int'(expect_words[k][63:56]) == channel) begin
        return k;
      end
    end
    return 0;
  endfunction

  task automatic arm_expectations();
    for (int channel = 0; channel < 256; channel++) begin
      next_expect[channel] = find_expect(channel, 1);
      results_seen[channel] = 0;
      unchecked_seen[channel] = 0;
      last_frequency[channel] = 32'h0;
      outcome[channel] = OUTCOME_OPEN;
      loop_mismatches[channel] = 0;
    end
    for (int k = 0; k < MAX_ENTRIES; k++) begin
      other_of[k] = 0;
    end
    for (int k = 1; k + 1 <= other_count; k += 2) begin
      if (other_words[k] == 64'd0 || other_words[k] > 64'(expect_count)
          || int'(other_words[k + 1][63:56]) != int'(expect_words[other_words[k]][63:56])) begin
        fail($sformatf("other.hex entry %0d names expect.hex entry %0d of another channel", k,
                       other_words[k]));
      end else begin
        other_of[other_words[k]] = k + 1;
      end
    end
    for (int epoch = 0; epoch < MAX_EPOCHS; epoch++) begin
      epoch_results[epoch] = 0;
    end
  endtask

  // header_edge and last_edge are the rising edges of link_clk that sample
  // the first and the last beat of the frame.
  task automatic result_frame(input logic [63:0] frame, input real header_edge,
                              input real last_edge);
    int channel;
    int position;
    int epoch;
    logic [63:0] expected;
    logic [63:0] other;
    string write;

    channel = int'(frame[63:56]);
    latest_result = frame;
    latest_result_edge = last_edge;
    if (frame[50:48] !== 3'b011) begin
      fail($sformatf("result frame %h has tag %b, expected 011", frame, frame[50:48]));
    end
    if (!checking) begin
      unchecked_received++;
      unchecked_seen[channel]++;
      return;
    end

    checked_received++;
    progress_ns = $realtime;
    position = next_expect[channel];
    if (position == 0) begin
      fail($sformatf("channel %0d: extra result frame %h", channel, frame));
      return;
    end
    expected = expect_words[position];
    if (other_of[position] != 0 && outcome[channel] == OUTCOME_OPEN) begin
      other = other_words[other_of[position]];
      outcome[channel] = (frame === other) ? OUTCOME_OLD : OUTCOME_NEW;
      write_sets_hold[channel] = expected[55];
      write = "clearing";
      if (expected[55]) begin
        write = "setting";
      end
      $display("channel %0d: a CTRL write %s the hold met its update, which saw the %s value (%0.1f ns)",
               channel, write, frame === other ? "old" : "new", $realtime);
      if (frame !== expected && frame !== other) begin
        fail($sformatf("channel %0d result %0d (expect.hex entry %0d) met by a CTRL write: got %h, expected %h with the new value or %h with the old",
                       channel, results_seen[channel], position, frame, expected, other));
      end
    end else if (other_of[position] != 0 && outcome[channel] == OUTCOME_OLD) begin
      expected = other_words[other_of[position]];
      if (frame !== expected) begin
        fail($sformatf("channel %0d result %0d (other.hex, for expect.hex entry %0d): got %h, expected %h",
                       channel, results_seen[channel], position, frame, expected));
      end
    end else if (frame !== expected) begin
      if (closed_loop()) begin
        loop_mismatches[channel]++;
      end
      if (loop_mismatches[channel] <= 1) begin
        fail($sformatf("channel %0d result %0d (expect.hex entry %0d): got %h, expected %h",
                       channel, results_seen[channel], position, frame, expected));
      end
    end
    next_expect[channel] = find_expect(channel, position + 1);
    last_frequency[channel] = frame[47:16];

    epoch = results_seen[channel];
    results_seen[channel]++;
    if (epoch < MAX_EPOCHS) begin
      if (epoch_results[epoch] == 0 || header_edge < epoch_first[epoch]) begin
        epoch_first[epoch] = header_edge;
      end
      if (epoch_results[epoch] == 0 || header_edge > epoch_last[epoch]) begin
        epoch_last[epoch] = header_edge;
      end
      epoch_results[epoch]++;
    end

    if (test_name == "latency") begin
      int latency;
      latency = int'($ceil((last_edge - last_input_edge[channel]) / core_period));
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
    end
  endtask

  // The monitor samples in the middle of each link cycle, half a period
  // after the chip launched the beat and half a period before a receiver
  // would take it.
  int beat = 0;
  logic [63:0] beats = '0;
  real header_edge = 0.0;
  int core_reset_cycles = 0;

  always @(negedge link_clk) begin
    if (!rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end

    if (monitor_on) begin
      if (!link_rst_n) begin
        if (beat != 0 && beat != 4) begin
          frames_cut++;
        end
        beat = 0;
        if (out_valid !== 1'b0 || out_data !== 16'h0000) begin
          fail($sformatf("output link not idle in a link reset (out_valid %b, out_data %h)",
                         out_valid, out_data));
        end
      end else if (out_valid === 1'b1) begin
        if (beat == 4) begin
          fail("result frame longer than 4 beats");
          beat = 0;
        end
        if (beat == 0) begin
          header_edge = $realtime + LINK_PERIOD / 2.0;
          if (core_reset_cycles > 3) begin
            fail($sformatf("result frame started %0d link cycles into a core reset",
                           core_reset_cycles - 1));
          end
        end
        beats = {beats[47:0], out_data};
        beat++;
        if (beat == 4) begin
          result_frame(beats, header_edge, $realtime + LINK_PERIOD / 2.0);
        end
      end else if (out_valid === 1'b0) begin
        if (out_data !== 16'h0000) begin
          fail($sformatf("out_data %h while out_valid is low", out_data));
        end
        if (beat != 0 && beat != 4) begin
          fail($sformatf("result frame of %0d beats", beat));
        end
        beat = 0;
      end else begin
        fail("out_valid unknown");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input link
  // ---------------------------------------------------------------------------

  // Each link cycle of the stimulus starts DRIVE_DELAY after a rising edge,
  // and what is driven in it is sampled at the next rising edge.
  task automatic next_cycle();
    @(posedge link_clk);
    #(DRIVE_DELAY);
  endtask

  // Idle beats carry pseudo-random data, which the chip must ignore
  logic [15:0] filler = 16'hACE1;

  task automatic drive_idle();
    filler = {filler[14:0], filler[15] ^ filler[13] ^ filler[12] ^ filler[10]};
    in_valid = 1'b0;
    in_data = filler;
  endtask

  // Closed-loop correlator of the tracking run
  int tracked [0:255];
  logic [31:0] track_phase [0:255];
  logic [31:0] track_frequency [0:255];
  logic [31:0] track_drift [0:255];
  logic [15:0] track_amplitude [0:255];
  int track_epoch [0:255];
  logic [4:0] code_phase [0:255];

  function automatic logic signed [15:0] sine(input int index);
    return sine_words[1 + (index % 256)][15:0];
  endfunction

  task automatic load_tracking();
    int sine_count;
    int channel_count;
    read_vectors("sine.hex", SINE_FILE, sine_count);
    read_vectors("channels.hex", CHANNELS_FILE, channel_count);
    if (sine_count != 256) begin
      fail($sformatf("sine.hex holds %0d entries, expected 256", sine_count));
    end
    for (int k = 1; k + 1 <= channel_count; k += 2) begin
      int channel;
      channel = int'(channel_words[k][63:56]);
      tracked[channel] = 1;
      track_amplitude[channel] = channel_words[k][47:32];
      track_phase[channel] = channel_words[k][31:0];
      track_frequency[channel] = channel_words[k + 1][63:32];
      track_drift[channel] = channel_words[k + 1][31:0];
      track_epoch[channel] = 0;
    end
  endtask

  // residual limit of the pull-in runs, from the settled epoch on
  localparam int PULL_IN_SETTLED_EPOCH = 1300;
  localparam real PULL_IN_RESIDUAL_LIMIT = 0.02;
  int settled_epochs = 0;
  real worst_residual = 0.0;
  int worst_residual_epoch = 0;

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // residual in bins, from the correlator's tone and the chip's latest frequency word
  task automatic judge_residual(input int channel);
    int difference;
    real residual;

    difference = track_frequency[channel] - last_frequency[channel];
    residual = real'(difference) / 65536.0;
    if (settled_epochs == 0 || magnitude(residual) > magnitude(worst_residual)) begin
      worst_residual = residual;
      worst_residual_epoch = track_epoch[channel];
    end
    settled_epochs++;
  endtask

  // Rebuilds a tracking frame from the chip's latest frequency word
  task automatic track_frame(inout logic [63:0] entry);
    int channel;
    int index;
    logic signed [31:0] i_value;
    logic signed [31:0] q_value;
    logic [63:0] rebuilt;

    channel = int'(entry[47:40]);
    index = int'(track_phase[channel][31:24]);
    i_value = (32'(signed'({1'b0, track_amplitude[channel]})) * sine(index + 64)) >>> 14;
    q_value = (32'(signed'({1'b0, track_amplitude[channel]})) * sine(index)) >>> 14;
    if (NH20[19 - ((int'(code_phase[channel]) + track_epoch[channel]) % 20)]) begin
      i_value = -i_value;
      q_value = -q_value;
    end
    rebuilt = {entry[63:32], i_value[15:0], q_value[15:0]};
    if (rebuilt != entry && errors == 0) begin
      fail($sformatf("tracking frame of channel %0d epoch %0d: rebuilt %h, frames.hex %h",
                     channel, track_epoch[channel], rebuilt, entry));
    end
    entry = rebuilt;
    if (pull_in_run() && track_epoch[channel] >= PULL_IN_SETTLED_EPOCH) begin
      judge_residual(channel);
    end
    track_phase[channel] += (track_frequency[channel] - last_frequency[channel]) << 8;
    track_frequency[channel] += track_drift[channel];
    track_epoch[channel]++;
  endtask

  task automatic send_frame(input logic [63:0] entry);
    int run_length;
    int gap;

    if (closed_loop() && tracked[entry[47:40]] != 0) begin
      track_frame(entry);
    end
    run_length = (entry[63:60] == 4'd0) ? 3 : int'(entry[63:60]);
    gap = int'(entry[59:48]);

    repeat (gap) begin
      drive_idle();
      next_cycle();
    end
    for (int k = 0; k < run_length; k++) begin
      in_valid = 1'b1;
      in_data = (k == 0) ? entry[47:32] : (k == 1) ? entry[31:16] : entry[15:0];
      next_cycle();
    end
    last_input_edge[entry[47:40]] = $realtime - DRIVE_DELAY;
  endtask

  // ---------------------------------------------------------------------------
  // Control entries
  // ---------------------------------------------------------------------------

  // Reset edges are scheduled by link cycle and applied at the same point of
  // the cycle as the stimulus.
  int link_cycle = 0;
  int core_reset_due = -1;
  int link_reset_due = -1;
  logic core_reset_level = 1'b1;
  logic link_reset_level = 1'b1;

  always @(posedge link_clk) begin
    link_cycle++;
    #(DRIVE_DELAY);
    if (link_cycle == core_reset_due) begin
      rst_n = core_reset_level;
    end
    if (link_cycle == link_reset_due) begin
      link_rst_n = link_reset_level;
    end
  end

  task automatic schedule_reset(input logic link, input logic level, input int delay);
    if (link && link_reset_due > link_cycle || !link && core_reset_due > link_cycle) begin
      fail("reset edge scheduled while another is pending");
    end
    if (delay == 0) begin
      if (link) begin
        link_rst_n = level;
      end else begin
        rst_n = level;
      end
    end else if (link) begin
      link_reset_level = level;
      link_reset_due = link_cycle + delay;
    end else begin
      core_reset_level = level;
      core_reset_due = link_cycle + delay;
    end
  endtask

  task automatic spi_entry(input logic [55:0] argument);
    int edges;
    int kind;
    logic flag;
    logic [7:0] address;
    logic [15:0] mask;
    logic [15:0] value;
    logic [15:0] read_data;
    int polls;

    edges = int'(argument[55:48]);
    kind = int'(argument[47:44]);
    flag = argument[40];
    address = argument[39:32];
    mask = argument[31:16];
    value = argument[15:0];

    case (kind)
      0: begin
        spi_transfer(1'b0, address, value, edges, read_data);
      end
      1: begin
        spi_transfer(1'b1, address, 16'h0000, edges, read_data);
        if (edges == 0 && ((read_data & mask) !== value || spi_flag !== flag)) begin
          fail($sformatf("SPI read of %02h: got %04h flag %b, expected %04h flag %b (mask %04h)",
                         address, read_data, spi_flag, value, flag, mask));
        end
      end
      2: begin
        polls = 0;
        do begin
          spi_transfer(1'b1, address, 16'h0000, 0, read_data);
          polls++;
        end while (((read_data & mask) !== value || spi_flag !== flag) && polls < 1000);
        if (polls >= 1000) begin
          fail($sformatf("SPI poll of %02h: still %04h flag %b after 1000 reads, waiting for %04h (mask %04h)",
                         address, read_data, spi_flag, value, mask));
        end
      end
      default: begin
        fail($sformatf("unknown SPI kind %0d", kind));
      end
    endcase
  endtask

  task automatic configure();
    for (int k = 1; k <= config_count; k++) begin
      spi_write(config_words[k][23:16], config_words[k][15:0]);
      if (config_words[k][23:16] >= REG_CODE_PHASE && config_words[k][4:0] < 5'd20) begin
        code_phase[config_words[k][23:16] - REG_CODE_PHASE] = config_words[k][4:0];
      end
    end
  endtask

  task automatic drain(input int count);
    progress_ns = $realtime;
    while (checked_received < count) begin
      drive_idle();
      next_cycle();
      if ($realtime - progress_ns > STALL_NS) begin
        fail($sformatf("DRAIN stalled at %0d of %0d checked result frames", checked_received,
                       count));
        report_missing();
        finish_run();
      end
    end
  endtask

  task automatic report_missing();
    int shown = 0;
    for (int channel = 0; channel < 256; channel++) begin
      if (next_expect[channel] != 0 && shown < 8) begin
        $display("  channel %0d waits for expect.hex entry %0d (%h), %0d results seen",
                 channel, next_expect[channel], expect_words[next_expect[channel]],
                 results_seen[channel]);
        shown++;
      end
    end
  endtask

  task automatic control_entry(input logic [63:0] entry);
    logic [55:0] argument;
    argument = entry[55:0];
    case (entry[59:56])
      OP_WAIT: begin
        repeat (int'(argument[31:0])) begin
          drive_idle();
          next_cycle();
        end
      end
      OP_DRAIN: begin
        drain(int'(argument[31:0]));
      end
      OP_CHECK: begin
        checking = argument[0];
      end
      OP_CORE_RESET: begin
        schedule_reset(1'b0, argument[0], int'(argument[31:16]));
      end
      OP_LINK_RESET: begin
        schedule_reset(1'b1, argument[0], int'(argument[31:16]));
      end
      OP_SPI: begin
        drive_idle();
        spi_entry(argument);
        next_cycle();
      end
      OP_CONFIG: begin
        drive_idle();
        configure();
        next_cycle();
      end
      default: begin
        fail($sformatf("unknown control entry %h", entry));
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Checks of the bench's own, after the script
  // ---------------------------------------------------------------------------

  localparam logic [7:0] REG_BIST_CTRL = 8'h05;
  localparam logic [7:0] REG_BIST_STATUS = 8'h06;
  localparam logic [7:0] REG_BIST_FAIL = 8'h07;
  localparam logic [7:0] REG_FRAMES_OK = 8'h08;
  localparam logic [7:0] REG_FRAMES_BAD = 8'h09;
  localparam logic [7:0] REG_FRAMES_RANGE = 8'h0A;
  localparam logic [7:0] REG_UPDATES = 8'h0B;
  localparam logic [7:0] REG_COALESCED = 8'h0C;
  localparam logic [7:0] REG_TX_DROPPED = 8'h0D;
  localparam logic [7:0] REG_CHANNELS = 8'h0E;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      drive_idle();
      next_cycle();
    end
  endtask

  task automatic wait_mem_ready(input string what);
    logic [15:0] status;
    int polls = 0;
    do begin
      spi_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (polls >= 100) begin
      fail({what, ": STATUS.mem_ready stays low"});
    end
  endtask

  function automatic logic [63:0] good_frame(input int channel, input int epoch);
    return {4'h0, 12'd1, 8'(channel), 5'(epoch), 3'b101, 16'h1234, 16'hEDCB};
  endfunction

  // Frames that arrive during the memory clear after a core reset wait in
  // the input FIFO, and the ninth sets the sticky overflow bit, which only
  // a link reset clears.
  task automatic overflow_after_core_reset();
    int outputs;
    outputs = unchecked_received + checked_received;
    checking = 1'b0;
    rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    for (int k = 0; k < 24; k++) begin
      send_frame(good_frame(0, k));
    end
    wait_mem_ready("overflow check");
    spi_check(REG_STATUS, 16'h001F, 16'h0009, "24 frames during the memory clear");
    spi_check(REG_FRAMES_OK, 16'hFFFF, 16'h0000, "frames with the intake disabled");
    link_rst_n = 1'b0;
    wait_cycles(12);
    link_rst_n = 1'b1;
    wait_cycles(4);
    spi_check(REG_STATUS, 16'h001F, 16'h0001, "after a link reset");
    if (unchecked_received + checked_received != outputs) begin
      fail("result frame with the intake disabled");
    end
  endtask

  // The memory clear ends with mem_ready rising at the 258th rising edge of clk after rst_n rises
  // (interface specification, section "Resets"): two edges in the reset synchronizer and 256
  // writes. The core takes a STATUS read when the read's request toggle, launched at SPI edge 16,
  // has passed the two flops of the request synchronizer, and it reads STATUS as it stands after
  // that second flop's edge. A read whose edge 16 falls in the middle of the cycle before edge n
  // of clk therefore shows mem_ready as it stands after edge n.
  localparam int MEM_READY_EDGE = 258;
  localparam real READ_HANDOVER_NS = SPI_PERIOD / 2.0 + 15.0 * SPI_PERIOD;

  task automatic mem_ready_after_reset(input int edge_number);
    logic [15:0] status;
    real first_edge;
    real period;
    int lead;

    rst_n = 1'b0;
    wait_cycles(12);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    period = $realtime - first_edge;
    lead = int'($ceil((READ_HANDOVER_NS + period / 2.0) / period));
    repeat (edge_number - 3 - lead) @(posedge clk);
    #(real'(lead) * period - period / 2.0 - READ_HANDOVER_NS);
    spi_read(REG_STATUS, status);
    if (status[0] !== (edge_number >= MEM_READY_EDGE)) begin
      fail($sformatf("STATUS.mem_ready %b after edge %0d of clk since rst_n rose, expected to rise at edge %0d",
                     status[0], edge_number, MEM_READY_EDGE));
    end
    wait_mem_ready("after the reset");
  endtask

  // One zero subsum right after a core reset
  //
  // The memory clear after a core reset writes zeros into every ring and loop state, so the first
  // window of a channel is 63 zeros and its newest subsum. We first give the channel subsums and a
  // frequency word that are not zero, then reset the core, enable the intake and send one frame of
  // zero subsums as the first frame after the reset. Its result must be that of an all-zero window
  // (Z set, exponent 1, phase 0) and repeat the cleared loop's frequency word, 0. A subsum that the
  // clear missed shows as Z clear, and a missed loop state as a frequency word other than 0.
  localparam int ZERO_CHANNEL = 9;

  function automatic logic [63:0] subsum_frame(input int channel, input int epoch,
                                               input logic [15:0] i_value,
                                               input logic [15:0] q_value);
    return {4'h0, 12'd1, 8'(channel), 5'(epoch), 3'b101, i_value, q_value};
  endfunction

  task automatic history_result(input logic [63:0] frame, input string what);
    int outputs;
    outputs = outputs_seen();
    send_frame(frame);
    wait_outputs(outputs + 1, what);
    if (latest_result[63:56] !== 8'(ZERO_CHANNEL) || latest_result[55] !== 1'b0) begin
      fail($sformatf("%s: result %h, expected channel %0d with Z clear", what, latest_result,
                     ZERO_CHANNEL));
    end
`ifdef INSIDE_CHECKS
    if (zero_probes != 0 && probe_decision !== 1'b0) begin
      fail($sformatf("%s: the discriminator decided on a zero window", what));
    end
`endif
  endtask

  task automatic zero_window_after_reset();
    logic [63:0] expected;
    logic [31:0] frequency;
    real released;
    real write_edge;
    int outputs;
    int results;

    checking = 1'b0;
    spi_write(REG_CTRL, 16'h0001);
    history_result(subsum_frame(ZERO_CHANNEL, 0, 16'd1000, 16'd0), "zero window, first history");
    history_result(subsum_frame(ZERO_CHANNEL, 1, 16'd0, 16'd1000), "zero window, second history");
    frequency = latest_result[47:16];
    if (frequency == 32'd0) begin
      fail("zero window: the history left the frequency word at 0");
    end

    rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    released = $realtime;
    spi_write(REG_CTRL, 16'h0001);
    write_edge = spi_rise_ns;
    outputs = outputs_seen();
    results = loop_results;
    send_frame(subsum_frame(ZERO_CHANNEL, 0, 16'd0, 16'd0));
    wait_outputs(outputs + 1, "zero window after a core reset");
    wait_cycles(40);

    expected = {8'(ZERO_CHANNEL), 1'b1, 4'd1, 3'b011, 32'd0, 16'd0};
    $display("zero window: channel %0d, rst_n rose at %0.1f ns, CTRL write's 32nd SPI edge %0d core cycles later, zero frame's last beat sampled %0d core cycles later, result %h with its last beat %0d core cycles after that (frequency word before the reset %h)",
             ZERO_CHANNEL, released, int'($floor((write_edge - released) / core_period)),
             int'($floor((last_input_edge[ZERO_CHANNEL] - released) / core_period)),
             latest_result,
             int'($ceil((latest_result_edge - last_input_edge[ZERO_CHANNEL]) / core_period)),
             frequency);
    if (outputs_seen() != outputs + 1) begin
      fail($sformatf("zero window after a core reset: %0d result frames, expected 1",
                     outputs_seen() - outputs));
    end else if (latest_result !== expected) begin
      fail($sformatf("zero window after a core reset: result %h, expected %h (Z, exponent 1, frequency 0, phase 0)",
                     latest_result, expected));
    end
    spi_check(REG_FRAMES_OK, 16'hFFFF, 16'h0001, "zero window after a core reset");
    spi_check(REG_UPDATES, 16'hFFFF, 16'h0001, "zero window after a core reset");

`ifdef INSIDE_CHECKS
    if (zero_probes == 0) begin
      $display("zero window: no probe in the loop (a netlist or a flat copy), pins alone");
    end else if (loop_results != results + 1 || probe_channel !== 8'(ZERO_CHANNEL)
                 || probe_decision !== 1'b1 || probe_zero !== 1'b1) begin
      fail($sformatf("zero window after a core reset: %0d results reached the loop, the last of channel %0d with res_zero %b and the loop's zero %b, expected one of channel %0d with both set",
                     loop_results - results, probe_channel, probe_decision, probe_zero,
                     ZERO_CHANNEL));
    end else begin
      $display("zero window: res_zero set for channel %0d at %0.1f ns, %0d core cycles after rst_n rose, and taken into the loop's zero",
               probe_channel, probe_ns, int'($floor((probe_ns - released) / core_period)));
    end
`endif
  endtask

  // A result that finishes while a link reset holds the output FIFO cleared
  // is dropped and counted. A link reset during a result frame cuts it.
  task automatic link_reset_against_results();
    logic [15:0] dropped;
    logic [15:0] updates;
    int outputs;
    int cut;
    int waited;

    outputs = unchecked_received + checked_received;
    cut = frames_cut;
    checking = 1'b0;
    spi_write(REG_CTRL, 16'h0001);
    spi_read(REG_TX_DROPPED, dropped);
    spi_read(REG_UPDATES, updates);

    send_frame(good_frame(0, 7));
    wait_cycles(40);
    link_rst_n = 1'b0;
    wait_cycles(400);
    link_rst_n = 1'b1;
    wait_cycles(20);
    spi_check(REG_TX_DROPPED, 16'hFFFF, dropped + 16'd1, "result finished in a link reset");
    spi_check(REG_UPDATES, 16'hFFFF, updates, "result finished in a link reset");
    if (unchecked_received + checked_received != outputs || frames_cut != cut) begin
      fail("result frame sent for a result dropped in a link reset");
    end

    send_frame(good_frame(1, 7));
    waited = 0;
    while (beat == 0 && waited < 2000) begin
      drive_idle();
      next_cycle();
      waited++;
    end
    link_rst_n = 1'b0;
    wait_cycles(12);
    link_rst_n = 1'b1;
    wait_cycles(20);
    if (frames_cut != cut + 1 || unchecked_received + checked_received != outputs) begin
      fail($sformatf("link reset in a result frame: %0d frames cut, %0d completed",
                     frames_cut - cut, unchecked_received + checked_received - outputs));
    end
    spi_check(REG_UPDATES, 16'hFFFF, updates + 16'd1, "result cut by a link reset");
  endtask

  // Both March C- runs and the clear take 2 x 2,560 + 256 core cycles, so
  // mem_ready cannot return sooner after the start.
  localparam int BIST_MIN_CYCLES = 2 * 2560 + 256;

  task automatic check_bist_length(input real started, input string what);
    int cycles;
    cycles = int'($floor(($realtime - started) / core_period));
    $display("%s: mem_ready seen %0d core cycles after the start", what, cycles);
    if (cycles < BIST_MIN_CYCLES) begin
      fail($sformatf("%s: mem_ready back after %0d core cycles, expected at least %0d", what,
                     cycles, BIST_MIN_CYCLES));
    end
  endtask

  // A second start during a run is refused and leaves the run going
  task automatic bist_busy_and_refused();
    real started;
    spi_write(REG_CTRL, 16'h0000);
    spi_write(REG_BIST_CTRL, 16'h0001);
    started = $realtime;
    spi_check(REG_STATUS, 16'h001F, 16'h0010, "BIST running");
    spi_write(REG_BIST_CTRL, 16'h0001);
    spi_check(REG_BIST_STATUS, 16'hFFFF, 16'h0004, "start during a BIST run");
    spi_check(REG_STATUS, 16'h001F, 16'h0010, "BIST still running");
    wait_mem_ready("second BIST run");
    check_bist_length(started, "second BIST run");
    spi_check(REG_STATUS, 16'h001F, 16'h0001, "after the BIST run");
    spi_check(REG_BIST_STATUS, 16'hFFFF, 16'h0005, "after the BIST run");
    spi_check(REG_BIST_FAIL, 16'hFFFF, 16'h0000, "after the BIST run");
  endtask

  // BIST start against the end of an update
  //
  // After the engine has gone idle, the discriminator and the loop still work
  // on the update for about 30 core cycles, and the loop reads and writes its
  // state memory then. We repeat one frame from the cleared state and request
  // a BIST start a little later each time, across the end of the update. A
  // refused start must leave the result as it was without the request. An
  // accepted start can still meet the result in the output FIFO, which the
  // BIST does not use, so its last beat must follow the 32nd SPI edge within
  // the handover (4 core cycles) and the output path (26 core cycles).
  localparam int WINDOW_CHANNEL = 21;
  localparam int WINDOW_BEFORE = 80;
  localparam int WINDOW_AFTER = 12;
  localparam int OUTPUT_PATH_CYCLES = 4 + 26;

  // 32nd rising edge of a write, and a whole write, as the SPI master times them
  localparam real WRITE_EDGE_NS = SPI_PERIOD / 2.0 + 31.0 * SPI_PERIOD;
  localparam real WRITE_NS = WRITE_EDGE_NS + SPI_PERIOD / 2.0 + 10.0 + SPI_PERIOD;

  function automatic int outputs_seen();
    return unchecked_received + checked_received;
  endfunction

  task automatic wait_outputs(input int count, input string what);
    int waited = 0;
    while (outputs_seen() < count && waited < 2000) begin
      drive_idle();
      next_cycle();
      waited++;
    end
    if (outputs_seen() < count) begin
      fail($sformatf("%s: no result frame", what));
    end
  endtask

  task automatic bist_on_quiet_chip(input string what);
    int outputs;
    outputs = outputs_seen();
    spi_write(REG_BIST_CTRL, 16'h0001);
    spi_check(REG_STATUS, 16'h001F, 16'h0010, what);
    wait_mem_ready(what);
    spi_check(REG_BIST_STATUS, 16'hFFFF, 16'h0001, what);
    if (outputs_seen() != outputs) begin
      fail($sformatf("%s: %0d result frames during the BIST run", what, outputs_seen() - outputs));
    end
  endtask

  task automatic bist_start_window();
    logic [63:0] frame;
    logic [63:0] reference;
    logic [15:0] bist_status;
    real last_beat;
    real start_edge;
    int latency;
    int first_idle;
    int last_idle;
    int start_cycles;
    int result_cycles;
    int outputs;
    int refused = 0;
    int accepted = 0;
    int first_start = 0;
    int last_start = 0;
    string outcome;

    checking = 1'b0;
    frame = good_frame(WINDOW_CHANNEL, 7);

    // reference result from the cleared state
    spi_write(REG_CTRL, 16'h0001);
    outputs = outputs_seen();
    send_frame(frame);
    last_beat = last_input_edge[WINDOW_CHANNEL];
    wait_outputs(outputs + 1, "BIST start window, reference");
    reference = latest_result;
    latency = int'($ceil((latest_result_edge - last_beat) / core_period));
    wait_cycles(20);
    spi_write(REG_CTRL, 16'h0000);
    bist_on_quiet_chip("BIST start window, clear after the reference");
    spi_write(REG_CTRL, 16'h0001);

    // The BIST_CTRL write is handed over WRITE_NS + WRITE_EDGE_NS after the
    // fork, and the frame's last beat is sampled idle + 4 link cycles after it.
    first_idle = int'($floor((WRITE_NS + WRITE_EDGE_NS
                              - real'(latency - WINDOW_BEFORE) * core_period) / LINK_PERIOD)) - 4;
    last_idle = int'($ceil((WRITE_NS + WRITE_EDGE_NS
                            - real'(latency + WINDOW_AFTER) * core_period) / LINK_PERIOD)) - 4;

    for (int idle = first_idle; idle >= last_idle; idle--) begin
      drive_idle();
      next_cycle();
      outputs = outputs_seen();
      fork
        begin
          spi_write(REG_CTRL, 16'h0000);
          spi_write(REG_BIST_CTRL, 16'h0001);
          start_edge = spi_rise_ns;
        end
        begin
          wait_cycles(idle);
          send_frame(frame);
          drive_idle();
          next_cycle();
        end
      join
      last_beat = last_input_edge[WINDOW_CHANNEL];
      start_cycles = int'($floor((start_edge - last_beat) / core_period));
      if (idle == first_idle) begin
        first_start = start_cycles;
      end
      last_start = start_cycles;

      spi_read(REG_BIST_STATUS, bist_status);
      if (bist_status === 16'h0005) begin
        refused++;
        outcome = "refused";
        wait_outputs(outputs + 1, $sformatf("BIST start %0d cycles after the frame", start_cycles));
        wait_cycles(20);
      end else if (bist_status === 16'h0000) begin
        accepted++;
        outcome = "accepted";
        wait_mem_ready("BIST start window");
        spi_check(REG_BIST_STATUS, 16'hFFFF, 16'h0001, "BIST start window, end of the run");
      end else begin
        outcome = "unknown";
        fail($sformatf("BIST start %0d cycles after the frame: BIST_STATUS %04h", start_cycles,
                       bist_status));
        wait_mem_ready("BIST start window");
      end

      result_cycles = int'($floor((latest_result_edge - start_edge) / core_period));
      $display("BIST start %0d cycles after the last input beat: %s, result %0d cycles after it",
               start_cycles, outcome, result_cycles);
      if (outputs_seen() != outputs + 1) begin
        fail($sformatf("BIST start %0d cycles after the frame (%s): %0d result frames, expected 1",
                       start_cycles, outcome, outputs_seen() - outputs));
      end else if (latest_result !== reference) begin
        fail($sformatf("BIST start %0d cycles after the frame (%s): result %h, expected %h",
                       start_cycles, outcome, latest_result, reference));
      end else if (outcome == "accepted" && result_cycles > OUTPUT_PATH_CYCLES) begin
        fail($sformatf("BIST start %0d cycles after the frame accepted, result frame %0d cycles after the start",
                       start_cycles, result_cycles));
      end

      if (outcome == "refused") begin
        bist_on_quiet_chip("BIST start window, clear after a refused start");
      end
      spi_write(REG_CTRL, 16'h0001);
    end

    $display("BIST start window: %0d starts from %0d to %0d cycles after the last input beat (latency %0d), %0d refused, %0d accepted",
             refused + accepted, first_start, last_start, latency, refused, accepted);
    if (refused == 0 || accepted == 0) begin
      fail($sformatf("BIST start window: %0d starts refused and %0d accepted, so the sweep missed the end of the update",
                     refused, accepted));
    end
  endtask

  // The memory models hold one write data bit of the macros that the
  // +sram_fault plusargs name, and the run must report exactly the macros in
  // +bist_fail. The function then resumes, but with a faulty memory its
  // results are wrong, so only their count and channels are checked.
  task automatic bist_with_faults();
    logic [15:0] expected_fail = 16'h0000;
    logic [15:0] frames_ok;
    logic [15:0] updates;
    int channels [0:3];
    int waited;
    real started;

    void'($value$plusargs("bist_fail=%h", expected_fail));
    spi_check(REG_CHANNELS, 16'hFFFF, 16'(NUM_CHANNELS), "CHANNELS");
    channels = '{1, 17, 30, NUM_CHANNELS - 1};
    checking = 1'b0;

    spi_write(REG_CTRL, 16'h0000);
    spi_read(REG_FRAMES_OK, frames_ok);
    spi_read(REG_UPDATES, updates);
    spi_write(REG_BIST_CTRL, 16'h0001);
    started = $realtime;
    spi_check(REG_STATUS, 16'h001F, 16'h0010, "BIST running");
    wait_mem_ready("BIST run with faults");
    check_bist_length(started, "BIST run with faults");
    spi_check(REG_STATUS, 16'h001F, 16'h0001, "after the BIST run");
    spi_check(REG_BIST_STATUS, 16'hFFFF, {14'd0, expected_fail != 16'h0000, 1'b1},
              "BIST with faults");
    spi_check(REG_BIST_FAIL, 16'hFFFF, expected_fail, "BIST with faults");

    // resume
    spi_write(REG_CTRL, 16'h0001);
    foreach (channels[k]) begin
      send_frame(good_frame(channels[k], 3));
    end
    waited = 0;
    while (unchecked_received < 4 && waited < 4000) begin
      drive_idle();
      next_cycle();
      waited++;
    end
    foreach (channels[k]) begin
      if (unchecked_seen[channels[k]] != 1) begin
        fail($sformatf("after the BIST run: %0d results for channel %0d, expected 1",
                       unchecked_seen[channels[k]], channels[k]));
      end
    end
    wait_cycles(100);
    if (unchecked_received != 4) begin
      fail($sformatf("after the BIST run: %0d results, expected 4", unchecked_received));
    end
    spi_check(REG_FRAMES_OK, 16'hFFFF, frames_ok + 16'd4, "frames after the BIST run");
    spi_check(REG_UPDATES, 16'hFFFF, updates + 16'd4, "updates after the BIST run");
  endtask

  // REVISION holds its value against writes. CTRL reads back its three bits as written, so
  // loop_hold (bit 2) can be told from the others. Unlisted addresses and BIST_CTRL read 0, and
  // the code phase file ends at 0x80 + NUM_CHANNELS - 1.
  localparam logic [7:0] REG_REVISION = 8'h0F;
  localparam logic [15:0] REVISION = 16'h0020;

  task automatic register_map();
    logic [15:0] values [0:4];

    spi_check(REG_CHANNELS, 16'hFFFF, 16'(NUM_CHANNELS), "CHANNELS");
    spi_check(REG_REVISION, 16'hFFFF, REVISION, "REVISION");
    spi_write(REG_REVISION, ~REVISION);
    spi_check(REG_REVISION, 16'hFFFF, REVISION, "REVISION after a write");

    values = '{16'h0004, 16'hFFFB, 16'h0006, 16'hFFFF, 16'h0000};
    foreach (values[k]) begin
      spi_write(REG_CTRL, values[k]);
      spi_check(REG_CTRL, 16'hFFFF, values[k] & 16'h0007, $sformatf("CTRL after a write of %04h",
                                                                     values[k]));
    end

    spi_check(REG_BIST_CTRL, 16'hFFFF, 16'h0000, "BIST_CTRL");
    for (int address = 'h10; address < 'h100; address++) begin
      if (address < REG_CODE_PHASE || address >= int'(REG_CODE_PHASE) + NUM_CHANNELS) begin
        spi_check(8'(address), 16'hFFFF, 16'h0000, "unlisted address");
      end
    end
  endtask

  // Every channel number once, 0 to 255. The vectors' out-of-range channels pass a range check
  // on the low 7 bits alone, which would take 128 to 191 as a low channel.
  task automatic channel_sweep();
    logic [15:0] frames_ok;
    logic [15:0] frames_bad;
    logic [15:0] frames_range;
    logic [15:0] updates;
    logic [15:0] coalesced;
    int seen [0:255];
    int outputs;
    int waited;
    int wrong = 0;

    checking = 1'b0;
    spi_read(REG_FRAMES_OK, frames_ok);
    spi_read(REG_FRAMES_BAD, frames_bad);
    spi_read(REG_FRAMES_RANGE, frames_range);
    spi_read(REG_UPDATES, updates);
    spi_read(REG_COALESCED, coalesced);
    outputs = outputs_seen();
    for (int channel = 0; channel < 256; channel++) begin
      seen[channel] = unchecked_seen[channel];
    end

    for (int channel = 0; channel < 256; channel++) begin
      send_frame(good_frame(channel, 4));
    end
    waited = 0;
    while (outputs_seen() < outputs + NUM_CHANNELS && waited < 300 * NUM_CHANNELS) begin
      drive_idle();
      next_cycle();
      waited++;
    end
    wait_cycles(400);

    for (int channel = 0; channel < 256; channel++) begin
      if (unchecked_seen[channel] - seen[channel] != (channel < NUM_CHANNELS ? 1 : 0)) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("channel sweep: %0d result frames for channel %0d, expected %0d",
                         unchecked_seen[channel] - seen[channel], channel,
                         channel < NUM_CHANNELS ? 1 : 0));
        end
      end
    end
    if (outputs_seen() - outputs != NUM_CHANNELS) begin
      fail($sformatf("channel sweep: %0d result frames, expected %0d", outputs_seen() - outputs,
                     NUM_CHANNELS));
    end
    spi_check(REG_FRAMES_OK, 16'hFFFF, frames_ok + 16'(NUM_CHANNELS), "channel sweep");
    spi_check(REG_FRAMES_RANGE, 16'hFFFF, frames_range + 16'(256 - NUM_CHANNELS),
              "channel sweep");
    spi_check(REG_FRAMES_BAD, 16'hFFFF, frames_bad, "channel sweep");
    spi_check(REG_UPDATES, 16'hFFFF, updates + 16'(NUM_CHANNELS), "channel sweep");
    spi_check(REG_COALESCED, 16'hFFFF, coalesced, "channel sweep");
    spi_check(REG_STATUS, 16'h001F, 16'h0001, "after the channel sweep");
    spi_check(REG_CHANNELS, 16'hFFFF, 16'(NUM_CHANNELS), "CHANNELS");
  endtask

  // While the engine works through an epoch, STATUS shows it busy with a
  // queue behind it. A transform ends now and then, so engine_busy must be
  // seen in most reads rather than in all.
  int busy_reads = 0;

  initial begin
    logic [15:0] status;
    #1;
    if (test_name == "workload") begin
      wait (epoch_results[0] >= 8);
      for (int k = 0; k < 6; k++) begin
        spi_read(REG_STATUS, status);
        if ((status & 16'h001D) !== 16'h0005) begin
          fail($sformatf("STATUS %04h in mid-epoch, expected queue_nonempty and mem_ready",
                         status));
        end
        if (status[1] === 1'b1) begin
          busy_reads++;
        end
      end
      if (busy_reads < 4) begin
        fail($sformatf("STATUS.engine_busy set in %0d of 6 reads in mid-epoch", busy_reads));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------

  // In test mode every domain runs on clk and every reset comes from rst_n,
  // so link_rst_n is held low throughout to show that it is unused. The SPI
  // edge count is no longer cleared by spi_cs_n, which stays high, so the one
  // transfer (CTRL = 1) starts at the first clock edge after the reset. The
  // first smoke frame then gives a result whose phase does not depend on the
  // loop gains. out_data[7:0] carry scan-out, so only bits 15:8 are compared.
  task automatic test_mode_run();
    logic [31:0] command;
    logic [63:0] entry;
    logic [63:0] expected;
    logic [15:0] beat_data [0:3];
    int waited;

    entry = frame_words[1];
    expected = expect_words[find_expect(int'(entry[47:40]), 1)];
    command = {8'h00, REG_CTRL, 16'h0001};

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 31; k >= 0; k--) begin
      spi_mosi = command[k];
      @(negedge clk);
    end
    spi_mosi = 1'b0;
    repeat (400) @(negedge clk);

    for (int k = 0; k < 3; k++) begin
      in_valid = 1'b1;
      in_data = (k == 0) ? entry[47:32] : (k == 1) ? entry[31:16] : entry[15:0];
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = 16'h0000;

    waited = 0;
    while (out_valid !== 1'b1 && waited < 2000) begin
      if (out_data[15:8] !== 8'h00 || out_valid !== 1'b0) begin
        fail($sformatf("test mode: out_valid %b, out_data[15:8] %h between frames", out_valid,
                       out_data[15:8]));
      end
      @(negedge clk);
      waited++;
    end
    for (int k = 0; k < 4; k++) begin
      if (out_valid !== 1'b1) begin
        fail($sformatf("test mode: result frame of %0d beats", k));
      end
      beat_data[k] = out_data;
      @(negedge clk);
    end
    if (out_valid !== 1'b0) begin
      fail("test mode: result frame longer than 4 beats");
    end
    if (beat_data[0][15:8] !== expected[63:56] || beat_data[3][15:8] !== expected[15:8]) begin
      fail($sformatf("test mode: channel %h phase[15:8] %h, expected %h and %h",
                     beat_data[0][15:8], beat_data[3][15:8], expected[63:56], expected[15:8]));
    end
    $display("test_mode: result frame of channel %0d after %0d core cycles", beat_data[0][15:8],
             waited);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  task automatic power_up();
    repeat (12) next_cycle();
    link_rst_n = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    monitor_on = 1'b1;
  endtask

  // The writes that meet an update are swept across its loop step, so each kind of write must
  // have been seen with both outcomes. A chip that never holds passes every write that clears the
  // hold as new and every one that sets it as old.
  task automatic write_outcomes();
    int seen [0:1][0:1];
    if (other_count == 0) begin
      return;
    end
    seen = '{'{0, 0}, '{0, 0}};
    for (int channel = 0; channel < 256; channel++) begin
      if (outcome[channel] != OUTCOME_OPEN) begin
        seen[write_sets_hold[channel]][outcome[channel] == OUTCOME_NEW]++;
      end
    end
    $display("CTRL writes that met an update: setting the hold %0d new and %0d old, clearing it %0d new and %0d old",
             seen[1][1], seen[1][0], seen[0][1], seen[0][0]);
    if (seen[1][1] == 0 || seen[1][0] == 0 || seen[0][1] == 0 || seen[0][0] == 0) begin
      fail("CTRL writes that met an update: the sweep missed the loop step for a kind of write");
    end
  endtask

  task automatic report_figures();
    if (test_name == "latency") begin
      $display("FIGURE update_latency_cycles %0d", latency_worst);
      if (latency_worst == 0 || latency_worst > 800) begin
        fail($sformatf("update latency %0d cycles, limit 800", latency_worst));
      end
    end
    if (test_name == "workload") begin
      int interval;
      int worst = 0;
      int last_epoch = -1;
      for (int epoch = 0; epoch < MAX_EPOCHS; epoch++) begin
        if (epoch_results[epoch] > 1) begin
          interval = int'($ceil((epoch_last[epoch] - epoch_first[epoch]) / core_period
                                / real'(epoch_results[epoch] - 1)));
          $display("epoch %0d: %0d results, first header %0.1f ns, last %0.1f ns, %0d cycles apart",
                   epoch, epoch_results[epoch], epoch_first[epoch], epoch_last[epoch], interval);
          if (interval > worst) begin
            worst = interval;
          end
          last_epoch = epoch;
        end
      end
      $display("FIGURE update_interval_cycles %0d", worst);
      if (worst == 0 || worst > 640) begin
        fail($sformatf("update interval %0d cycles, limit 640", worst));
      end
      if (last_epoch >= 0) begin
        $display("FIGURE power_from_ns %0d", int'($floor(epoch_first[last_epoch])));
        $display("FIGURE power_to_ns %0d", int'($ceil(epoch_last[last_epoch])));
      end
    end
    if (pull_in_run()) begin
      if (settled_epochs == 0) begin
        fail($sformatf("pull-in: the run ended before epoch %0d, so no residual was judged",
                       PULL_IN_SETTLED_EPOCH));
      end else begin
        $display("pull-in: worst residual %0.4f bin at epoch %0d, over epochs %0d to %0d",
                 worst_residual, worst_residual_epoch, PULL_IN_SETTLED_EPOCH,
                 PULL_IN_SETTLED_EPOCH + settled_epochs - 1);
        $display("FIGURE pull_in_residual_bins %0.4f", magnitude(worst_residual));
        if (magnitude(worst_residual) >= PULL_IN_RESIDUAL_LIMIT) begin
          fail($sformatf("pull-in residual %0.4f bin at epoch %0d, limit %0.2f bin from epoch %0d on: the loop did not pull in",
                         worst_residual, worst_residual_epoch, PULL_IN_RESIDUAL_LIMIT,
                         PULL_IN_SETTLED_EPOCH));
        end
      end
    end
  endtask

  initial begin
    logic [63:0] entry;

    #0.1;
    read_vectors("config.hex", CONFIG_FILE, config_count);
    read_vectors("frames.hex", FRAMES_FILE, frame_count);
    read_vectors("expect.hex", EXPECT_FILE, expect_count);
    read_vectors("other.hex", OTHER_FILE, other_count);
    for (int channel = 0; channel < 256; channel++) begin
      tracked[channel] = 0;
      code_phase[channel] = 5'd0;
      last_input_edge[channel] = 0.0;
    end
    if (closed_loop()) begin
      load_tracking();
    end
    arm_expectations();

    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      test_mode_run();
      finish_run();
    end

    next_cycle();
    power_up();
    spi_entry({8'd0, 4'd2, 3'd0, 1'b0, REG_STATUS, 16'h0001, 16'h0001});
    next_cycle();
    configure();
    next_cycle();

    if (test_name == "mbist_fault") begin
      bist_with_faults();
      finish_run();
    end

    for (int k = 1; k <= frame_count; k++) begin
      entry = frame_words[k];
      if (entry[63:60] == 4'hF) begin
        control_entry(entry);
      end else begin
        send_frame(entry);
      end
    end

    // Any result frame after the last DRAIN is a phantom. From 400 link cycles on, every unit is
    // idle, which the clock gate check inside the chip holds.
    repeat (400) begin
      drive_idle();
      next_cycle();
    end
    chip_idle = 1'b1;
    repeat (600) begin
      drive_idle();
      next_cycle();
    end
    chip_idle = 1'b0;
    if (beat != 0 && beat != 4) begin
      fail("run ends inside a result frame");
    end
    if (checked_received != expect_count) begin
      fail($sformatf("%0d checked result frames received, expect.hex holds %0d",
                     checked_received, expect_count));
      report_missing();
    end

    case (test_name)
      "spi": register_map();
      "reset_core": begin
        overflow_after_core_reset();
        mem_ready_after_reset(MEM_READY_EDGE - 1);
        mem_ready_after_reset(MEM_READY_EDGE);
        zero_window_after_reset();
      end
      "reset_link": link_reset_against_results();
      "errors": channel_sweep();
      "mbist": begin
        bist_busy_and_refused();
        bist_start_window();
      end
      default: ;
    endcase
    $display("%s: %0d checked and %0d unchecked result frames, %0d cut by link resets, %0.1f us",
             test_name, checked_received, unchecked_received, frames_cut, $realtime / 1000.0);
    for (int channel = 0; channel < 256; channel++) begin
      if (loop_mismatches[channel] > 1) begin
        fail($sformatf("channel %0d: %0d more results differ from expect.hex after its first mismatch",
                       channel, loop_mismatches[channel] - 1));
      end
    end
    write_outcomes();
    report_figures();
    finish_run();
  end

endmodule

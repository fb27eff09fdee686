// Scan patterns applied to a layout netlist without timing: load, capture and overlapped unload
`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] in_data = '0;
  logic in_valid = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, link_rst_n = 1'b1;
  wire [15:0] out_data;
  wire out_valid;
  wire spi_miso;

  fll_chip dut (
    .clk        (clk),
    .link_clk   (1'b0),
    .rst_n      (1'b1),
    .link_rst_n (link_rst_n),
    .spi_sclk   (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  wire [17:0] outputs = {out_data, out_valid, spi_miso};
  logic [19:0] inputs;

  int scan_in [CHAINS];
  int scan_out [CHAINS];
  string load [CHAINS];
  string unload [CHAINS];
  string previous [CHAINS];
  string captured, strobed;
  int patterns, length;
  int compared = 0, wrong = 0, unknown = 0;

  function automatic void check(string expected, logic actual, string where);
    if (expected == "x") begin
      unknown++;
      return;
    end
    compared++;
    if (actual !== (expected == "1")) begin
      wrong++;
      if (wrong <= 10) $display("MISS %s: expected %s, got %b", where, expected, actual);
    end
  endfunction

  initial begin
    int file;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("Capture: FAIL (no +vectors)");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0 || $fscanf(file, "%d %d", patterns, length) != 2) begin
      $display("Capture: FAIL (cannot read %s)", path);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      void'($fscanf(file, "%d %d", scan_in[chain], scan_out[chain]));
      previous[chain] = "";
    end

    @(negedge clk);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) begin
        for (int chain = 0; chain < CHAINS; chain++) void'($fscanf(file, "%s", load[chain]));
        void'($fscanf(file, "%s", captured));
        void'($fscanf(file, "%s", strobed));
        for (int chain = 0; chain < CHAINS; chain++) void'($fscanf(file, "%s", unload[chain]));
      end

      // shift: this pattern's load and the last pattern's unload
      scan_en = 1'b1;
      for (int cycle = 0; cycle < length; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (previous[chain] != "")
            check(previous[chain].substr(cycle, cycle), out_data[scan_out[chain]],
                  $sformatf("pattern %0d chain %0d unload bit %0d", pattern - 1, chain, cycle));
          if (pattern < patterns) in_data[scan_in[chain]] = load[chain][cycle] == "1";
        end
        @(negedge clk);
      end
      if (pattern == patterns) break;

      // capture
      scan_en = 1'b0;
      for (int bit_index = 0; bit_index < 20; bit_index++) inputs[19 - bit_index] = captured[bit_index] == "1";
      {in_data, in_valid, spi_cs_n, spi_mosi, link_rst_n} = inputs;
      #(PERIOD / 4.0);
      for (int bit_index = 0; bit_index < 18; bit_index++)
        check(strobed.substr(bit_index, bit_index), outputs[17 - bit_index],
              $sformatf("pattern %0d output %0d", pattern, bit_index));
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) previous[chain] = unload[chain];
    end

    if (wrong == 0 && compared > 0)
      $display("Capture: PASS (%0d patterns, %0d bits compared, %0d unknown)", patterns, compared, unknown);
    else
      $error("Capture: FAIL (%0d patterns, %0d of %0d bits wrong)", patterns, wrong, compared);
    $finish;
  end

endmodule

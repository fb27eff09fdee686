// Scan shift through all eight chains of a layout netlist at 25 MHz
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [15:0] in_data = '0;
  wire [15:0] out_data;
  wire out_valid;
  wire spi_miso;

  fll_chip dut (
    .clk        (clk),
    .link_clk   (1'b0),
    .rst_n      (1'b1),
    .link_rst_n (1'b1),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .in_data    (in_data),
    .in_valid   (1'b0),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    int cycles;
    automatic int errors = 0;
    bit pattern [CHAINS][$];
    logic sampled [CHAINS][$];
    logic [30:0] lfsr [CHAINS];

    // chain lengths from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]) ||
          length[chain] < 1) begin
        $display("Scan shift: FAIL (no length for chain %0d)", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779b;
    end

    // Every flop is loaded with known bits and then observed, so the pattern runs for twice the
    // longest chain.
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain].push_back(out_data[chain]);
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        pattern[chain].push_back(lfsr[chain][0]);
        in_data[chain] = lfsr[chain][0];
      end
    end

    // out_data[i] before edge c holds the bit shifted in length[i] edges earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int misses = 0;
      automatic int first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (sampled[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          misses++;
          if (first < 0) first = cycle;
        end
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong%s", chain, length[chain],
               cycles - length[chain], misses,
               first < 0 ? "" : $sformatf(", first at shift %0d (out %b, expected %b)", first,
                                          sampled[chain][first],
                                          pattern[chain][first - length[chain]] ^ inverted[chain]));
      errors += misses;
    end

    if (errors == 0) begin
      $display("Scan shift: PASS (%0d shifts at %0.0f ns)", cycles, PERIOD);
    end else begin
      $error("Scan shift: FAIL (%0d wrong bits)", errors);
    end
    $finish;
  end

endmodule

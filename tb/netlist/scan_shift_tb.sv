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
  int scan_in [CHAINS];
  int scan_out [CHAINS];
  int longest = 0;
  int flops = 0;

  initial begin
    int cycles;
    automatic int errors = 0;
    automatic int shifted = 0;
    bit pattern [CHAINS][$];
    logic sampled [CHAINS][$];
    logic [30:0] lfsr [CHAINS];

    // chains from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]) ||
          !$value$plusargs($sformatf("chain%0d_in=%%d", chain), scan_in[chain]) ||
          !$value$plusargs($sformatf("chain%0d_out=%%d", chain), scan_out[chain]) ||
          length[chain] < 1 || !(scan_in[chain] inside {[0:15]}) || !(scan_out[chain] inside {[0:15]})) begin
        $display("Scan shift: FAIL (no length or pins for chain %0d)", chain);
        $fatal(1);
      end
      for (int other = 0; other < chain; other++) begin
        if (scan_in[other] == scan_in[chain] || scan_out[other] == scan_out[chain]) begin
          $display("Scan shift: FAIL (chains %0d and %0d share a pin)", other, chain);
          $fatal(1);
        end
      end
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779b;
    end

    // Every flop is loaded with known bits and then observed, so the pattern runs for twice the
    // longest chain.
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain].push_back(out_data[scan_out[chain]]);
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        pattern[chain].push_back(lfsr[chain][0]);
        in_data[scan_in[chain]] = lfsr[chain][0];
      end
    end

    // out_data before edge c holds the bit shifted in length edges earlier. A chain is shifted
    // through when every flop was loaded from scan-in and seen at scan-out with both values.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int misses = 0;
      automatic int first = -1;
      automatic int compared = cycles - length[chain];
      automatic bit seen [2] = '{1'b0, 1'b0};
      automatic bit through;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (sampled[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          misses++;
          if (first < 0) first = cycle;
        end else begin
          seen[sampled[chain][cycle]] = 1'b1;
        end
      end
      through = misses == 0 && compared >= length[chain] && seen[0] && seen[1];
      shifted += through;
      $display("chain %0d: in_data[%0d] to out_data[%0d], %0d flops, %0d bits compared, %0d wrong, %s%s", chain,
               scan_in[chain], scan_out[chain], length[chain], compared, misses,
               through ? "shifted through" : "not shifted through",
               first < 0 ? "" : $sformatf(", first at shift %0d (out %b, expected %b)", first,
                                          sampled[chain][first],
                                          pattern[chain][first - length[chain]] ^ inverted[chain]));
      errors += misses;
    end

    if (errors == 0 && shifted == CHAINS) begin
      $display("Scan shift: PASS (%0d of %0d chains shifted through, %0d flops, %0d shifts at %0.0f ns)", shifted,
               CHAINS, flops, cycles, PERIOD);
    end else begin
      $error("Scan shift: FAIL (%0d of %0d chains shifted through, %0d wrong bits)", shifted, CHAINS, errors);
    end
    $finish;
  end

endmodule

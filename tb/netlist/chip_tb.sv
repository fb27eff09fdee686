// Netlist bench of fll_chip: known outputs after reset (+test=xprop) and the memory BIST (+test=bist)
`timescale 1ns/1ps

module chip_tb;

  localparam real CORE_PERIOD = 7.519;
  localparam real LINK_PERIOD = 24.437;
  localparam real SPI_PERIOD = 100.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h05;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h06;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h07;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire [15:0] out_data;
  wire out_valid;

  fll_chip dut (
    .clk        (clk),
    .link_clk   (link_clk),
    .rst_n      (rst_n),
    .link_rst_n (link_rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .in_data    (16'h0000),
    .in_valid   (1'b0),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(LINK_PERIOD / 2.0) link_clk = ~link_clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISS %s (%0.1f ns)", message, $realtime);
  endtask

  // control outputs, watched at every change once the resets have acted
  bit watching = 1'b0;

  always @(out_valid, out_data, spi_miso, watching) begin
    if (watching) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) fail($sformatf("out_valid is %b", out_valid));
      if (out_valid === 1'b0 && ^out_data === 1'bx) fail($sformatf("out_data is %b", out_data));
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) fail($sformatf("spi_miso is %b", spi_miso));
    end
  end

  // SPI mode 0 master. MISO is sampled just before each rising edge, where it holds the bit that the
  // chip launched on the previous one.
  logic [7:0] turnaround;

  task automatic spi_transfer(input logic read, input logic [7:0] address, input logic [15:0] value,
                              output logic [15:0] read_data);
    logic [39:0] shift_out;
    logic [39:0] shift_in;
    int edges;
    edges = read ? 40 : 32;
    shift_out = read ? {8'h80, address, 24'h0} : {8'h00, address, value, 8'h00};
    shift_in = '0;
    spi_mosi = shift_out[39];
    spi_cs_n = 1'b0;
    #(SPI_PERIOD / 2.0);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      shift_in[40 - edge_number] = spi_miso;
      spi_sclk = 1'b1;
      #(30.0);
      if (edge_number < 40) spi_mosi = shift_out[39 - edge_number];
      #(SPI_PERIOD / 2.0 - 30.0);
      spi_sclk = 1'b0;
      if (edge_number < edges) #(SPI_PERIOD / 2.0);
    end
    #(10.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
    turnaround = shift_in[23:16];
    read_data = shift_in[15:0];
  endtask

  task automatic spi_read(input logic [7:0] address, output logic [15:0] value);
    spi_transfer(1'b1, address, 16'h0000, value);
    if (^{turnaround, value} === 1'bx) fail($sformatf("SPI read of %02h gives %b %b", address, turnaround, value));
    if (turnaround !== 8'h00) fail($sformatf("SPI read of %02h: turnaround byte %02h", address, turnaround));
  endtask

  task automatic spi_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_transfer(1'b0, address, value, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    spi_read(address, value);
    $display("%s = %04h", name, value);
    if (value !== expected) fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
  endtask

  // Polls STATUS until the bit has the level, for at most the given time
  task automatic wait_status(input int bit_number, input logic level, input real limit_ns, input string what);
    logic [15:0] status;
    real start;
    start = $realtime;
    forever begin
      spi_read(ADDR_STATUS, status);
      if (status[bit_number] === level) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS %04h after %0.0f ns", what, status, $realtime - start));
        return;
      end
    end
    $display("STATUS = %04h, %s after %0.0f ns", status, what, $realtime - start);
  endtask

  // BIST_FAIL bits by macro
  function automatic string macro_names(input logic [15:0] fail_bits);
    string names;
    names = "";
    for (int bit_number = 0; bit_number < 16; bit_number++) begin
      if (fail_bits[bit_number] !== 1'b0) begin
        if (names.len() > 0) names = {names, ", "};
        if (bit_number < 4) names = {names, $sformatf("bank %0d", bit_number)};
        else if (bit_number == 4) names = {names, "loop"};
        else names = {names, $sformatf("ring %0d", bit_number - 5)};
      end
    end
    return names.len() > 0 ? names : "none";
  endfunction

  string test;
  int fault_bank;
  int fault_ring;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "xprop";
    if (!$value$plusargs("fault_bank=%d", fault_bank)) fault_bank = -1;
    if (!$value$plusargs("fault_ring=%d", fault_ring)) fault_ring = -1;

    // Both resets are held for 12 link cycles, against the 8 that the interface asks for. spi_cs_n
    // is high from the start.
    #(12 * LINK_PERIOD);
    rst_n = 1'b1;
    #(LINK_PERIOD / 3.0);
    link_rst_n = 1'b1;
    repeat (3) @(posedge link_clk);
    @(negedge clk);
    watching = 1'b1;

    wait_status(0, 1'b1, 20000.0, "mem_ready");
    expect_register(ADDR_ID, 16'hF11C, "ID");

    if (test == "xprop") begin
      logic [15:0] value;
      expect_register(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS");
      expect_register(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL");
      spi_read(ADDR_STATUS, value);
      $display("STATUS = %04h", value);
      if (value !== 16'h0001) fail($sformatf("STATUS reads %04h after the memory clear, expected 0001", value));
      repeat (64) @(posedge link_clk);
    end else if (test == "bist") begin
      logic [15:0] expected_fail;
      logic [15:0] fail_bits;
      expected_fail = 16'h0000;
      if (fault_bank >= 0) expected_fail[fault_bank] = 1'b1;
      if ($test$plusargs("fault_loop")) expected_fail[4] = 1'b1;
      if (fault_ring >= 0) expected_fail[5 + fault_ring] = 1'b1;
      if (fault_bank > 3 || fault_ring > 10) fail($sformatf("no macro bank %0d or ring %0d", fault_bank, fault_ring));
      spi_write(ADDR_BIST_CTRL, 16'h0001);
      wait_status(4, 1'b1, 10000.0, "bist_busy high");
      wait_status(4, 1'b0, 200000.0, "bist_busy low");
      expect_register(ADDR_BIST_STATUS, expected_fail == 16'h0000 ? 16'h0001 : 16'h0003, "BIST_STATUS");
      spi_read(ADDR_BIST_FAIL, fail_bits);
      $display("BIST_FAIL = %04h, failing: %s", fail_bits, macro_names(fail_bits));
      if (fail_bits !== expected_fail) begin
        fail($sformatf("BIST_FAIL reads %04h (%s), expected %04h (%s)", fail_bits, macro_names(fail_bits),
                       expected_fail, macro_names(expected_fail)));
      end
      expect_register(ADDR_STATUS, 16'h0001, "STATUS");
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    if (errors == 0) begin
      $display("Netlist %s: PASS", test);
    end else begin
      $error("Netlist %s: FAIL (%0d misses)", test, errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $error("Netlist %s: FAIL (watchdog)", test);
    $finish;
  end

endmodule

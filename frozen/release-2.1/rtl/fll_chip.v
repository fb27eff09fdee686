// Chip top: pad ring around fll_core

// channel count, set by the design file
`ifndef NUM_CHANNELS
`define NUM_CHANNELS 48
`endif

module fll_chip #(
    parameter NUM_CHANNELS = `NUM_CHANNELS
) (
    input  wire        clk,
    input  wire        link_clk,
    input  wire        rst_n,
    input  wire        link_rst_n,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        scan_en,
    input  wire        test_mode,
    // Read through the pads' inout pins, which the linter does not count as a load.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] in_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        in_valid,
    output wire [15:0] out_data,
    output wire        out_valid
);

    wire        core_clk;
    wire        core_link_clk;
    wire        core_rst_n;
    wire        core_link_rst_n;
    wire        core_spi_sclk;
    wire        core_spi_cs_n;
    wire        core_spi_mosi;
    wire        core_spi_miso;
    wire        core_scan_en;
    wire        core_test_mode;
    wire [15:0] core_in_data;
    wire        core_in_valid;
    wire [15:0] core_out_data;
    wire        core_out_valid;

    // The layout connects the pads' supply pins by pattern, so they are left
    // open here. The pad pin is an inout on the kit model, which the linter
    // takes for a driver of the input ports.
    /* verilator lint_off PINMISSING */
    /* verilator lint_off ASSIGNIN */

    // west: input link
    sg13g2_IOPadIn u_pad_in_data_0 (
        .pad (in_data[0]),
        .p2c (core_in_data[0])
    );

    sg13g2_IOPadIn u_pad_in_data_1 (
        .pad (in_data[1]),
        .p2c (core_in_data[1])
    );

    sg13g2_IOPadIn u_pad_in_data_2 (
        .pad (in_data[2]),
        .p2c (core_in_data[2])
    );

    sg13g2_IOPadIn u_pad_in_data_3 (
        .pad (in_data[3]),
        .p2c (core_in_data[3])
    );

    sg13g2_IOPadIn u_pad_in_data_4 (
        .pad (in_data[4]),
        .p2c (core_in_data[4])
    );

    sg13g2_IOPadIn u_pad_in_data_5 (
        .pad (in_data[5]),
        .p2c (core_in_data[5])
    );

    sg13g2_IOPadIn u_pad_in_data_6 (
        .pad (in_data[6]),
        .p2c (core_in_data[6])
    );

    sg13g2_IOPadIn u_pad_in_data_7 (
        .pad (in_data[7]),
        .p2c (core_in_data[7])
    );

    sg13g2_IOPadIn u_pad_in_data_8 (
        .pad (in_data[8]),
        .p2c (core_in_data[8])
    );

    sg13g2_IOPadIn u_pad_in_data_9 (
        .pad (in_data[9]),
        .p2c (core_in_data[9])
    );

    sg13g2_IOPadIn u_pad_in_data_10 (
        .pad (in_data[10]),
        .p2c (core_in_data[10])
    );

    sg13g2_IOPadIn u_pad_in_data_11 (
        .pad (in_data[11]),
        .p2c (core_in_data[11])
    );

    sg13g2_IOPadIn u_pad_in_data_12 (
        .pad (in_data[12]),
        .p2c (core_in_data[12])
    );

    sg13g2_IOPadIn u_pad_in_data_13 (
        .pad (in_data[13]),
        .p2c (core_in_data[13])
    );

    sg13g2_IOPadIn u_pad_in_data_14 (
        .pad (in_data[14]),
        .p2c (core_in_data[14])
    );

    sg13g2_IOPadIn u_pad_in_data_15 (
        .pad (in_data[15]),
        .p2c (core_in_data[15])
    );

    sg13g2_IOPadIn u_pad_in_valid (
        .pad (in_valid),
        .p2c (core_in_valid)
    );

    // east: output link
    sg13g2_IOPadOut16mA u_pad_out_data_0 (
        .pad (out_data[0]),
        .c2p (core_out_data[0])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_1 (
        .pad (out_data[1]),
        .c2p (core_out_data[1])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_2 (
        .pad (out_data[2]),
        .c2p (core_out_data[2])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_3 (
        .pad (out_data[3]),
        .c2p (core_out_data[3])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_4 (
        .pad (out_data[4]),
        .c2p (core_out_data[4])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_5 (
        .pad (out_data[5]),
        .c2p (core_out_data[5])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_6 (
        .pad (out_data[6]),
        .c2p (core_out_data[6])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_7 (
        .pad (out_data[7]),
        .c2p (core_out_data[7])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_8 (
        .pad (out_data[8]),
        .c2p (core_out_data[8])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_9 (
        .pad (out_data[9]),
        .c2p (core_out_data[9])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_10 (
        .pad (out_data[10]),
        .c2p (core_out_data[10])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_11 (
        .pad (out_data[11]),
        .c2p (core_out_data[11])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_12 (
        .pad (out_data[12]),
        .c2p (core_out_data[12])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_13 (
        .pad (out_data[13]),
        .c2p (core_out_data[13])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_14 (
        .pad (out_data[14]),
        .c2p (core_out_data[14])
    );

    sg13g2_IOPadOut16mA u_pad_out_data_15 (
        .pad (out_data[15]),
        .c2p (core_out_data[15])
    );

    sg13g2_IOPadOut16mA u_pad_out_valid (
        .pad (out_valid),
        .c2p (core_out_valid)
    );

    // south: clocks, resets, SPI and test
    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (core_clk)
    );

    sg13g2_IOPadIn u_pad_link_clk (
        .pad (link_clk),
        .p2c (core_link_clk)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_link_rst_n (
        .pad (link_rst_n),
        .p2c (core_link_rst_n)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (core_spi_sclk)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (core_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (core_spi_mosi)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (core_scan_en)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (core_test_mode)
    );

    sg13g2_IOPadOut4mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (core_spi_miso)
    );

    // supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north1 ();

    /* verilator lint_on ASSIGNIN */
    /* verilator lint_on PINMISSING */

    // core
    fll_core #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_core (
        .clk        (core_clk),
        .link_clk   (core_link_clk),
        .rst_n      (core_rst_n),
        .link_rst_n (core_link_rst_n),
        .spi_sclk   (core_spi_sclk),
        .spi_cs_n   (core_spi_cs_n),
        .spi_mosi   (core_spi_mosi),
        .spi_miso   (core_spi_miso),
        .scan_en    (core_scan_en),
        .test_mode  (core_test_mode),
        .in_data    (core_in_data),
        .in_valid   (core_in_valid),
        .out_data   (core_out_data),
        .out_valid  (core_out_valid)
    );

endmodule

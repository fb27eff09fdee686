// Core of the frequency-tracking processor: clocks, resets, link crossings and the datapath.
// Frames from link_rx cross into the core through the input FIFO, go through the intake, the ring,
// the FFT engine, the discriminator and the frequency loop, and leave through the output FIFO and
// link_tx. Each side of a FIFO is reset by its own domain and cleared through a synchronizer by the
// other domain's reset. In test mode the link and SPI logic run on clk and every reset is rst_n.

module fll_core #(
    parameter NUM_CHANNELS = 48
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

    input  wire [15:0] in_data,
    input  wire        in_valid,
    output wire [15:0] out_data,
    output wire        out_valid
);

    localparam RING_MACROS = NUM_CHANNELS / 8;

    // test clock muxes
    wire link_clock;
    wire spi_clock;

    clock_mux u_link_clk_mux (
        .clk0    (link_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (link_clock)
    );

    clock_mux u_spi_clk_mux (
        .clk0    (spi_sclk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (spi_clock)
    );

    // domain resets
    wire core_rst_n;
    wire link_reset_in;
    wire link_rst_n_sync;
    wire spi_rst_n;

    wire spi_select_rst_n = ~spi_cs_n;

    reset_mux u_link_reset_mux (
        .functional_rst_n (link_rst_n),
        .test_rst_n       (rst_n),
        .select           (test_mode),
        .rst_n_out        (link_reset_in)
    );

    reset_mux u_spi_reset_mux (
        .functional_rst_n (spi_select_rst_n),
        .test_rst_n       (rst_n),
        .select           (test_mode),
        .rst_n_out        (spi_rst_n)
    );

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_link_reset_sync (
        .clk       (link_clock),
        .arst_n    (link_reset_in),
        .test_mode (test_mode),
        .rst_n_out (link_rst_n_sync)
    );

    // Each domain sees the other's raw reset through its own synchronizer,
    // so both sides of a FIFO are cleared by either reset without an
    // asynchronous change reaching a running domain.
    wire core_running_link;
    wire link_running_core;
    wire link_side_clear;
    wire core_side_clear;

    sync_cell u_core_reset_to_link (
        .clk   (link_clock),
        .rst_n (link_rst_n_sync),
        .d     (rst_n),
        .q     (core_running_link)
    );

    sync_cell u_link_reset_to_core (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (link_reset_in),
        .q     (link_running_core)
    );

    assign link_side_clear = ~core_running_link;
    assign core_side_clear = ~link_running_core;

    // register outputs
    wire        ctrl_intake_en;
    wire        ctrl_cg_force;
    wire        ctrl_loop_hold;
    wire [15:0] kp;
    wire [15:0] ki;
    wire [7:0]  cp_channel;
    wire [4:0]  cp_value;
    wire        bist_start;

    // memory BIST and clear
    wire                   single_port_bist_en;
    wire                   two_port_bist_en;
    wire                   bist_port;
    wire                   bist_we;
    wire                   bist_re;
    wire [7:0]             bist_addr;
    wire                   bist_data;
    wire                   bist_check;
    wire                   bist_clear;
    wire [RING_MACROS-1:0] ring_bist_fail;
    wire                   loop_bist_fail;
    wire [3:0]             bank_bist_fail;
    wire                   bist_busy;
    wire                   bist_done;
    wire                   bist_fail_any;
    wire                   bist_refused;
    wire [15:0]            bist_fail_map;
    wire                   mem_ready;

    // unit status
    wire intake_idle;
    wire queue_nonempty;
    wire engine_idle;
    wire engine_busy;
    wire disc_idle;
    wire loop_idle;

    mbist #(
        .RING_MACROS (RING_MACROS)
    ) u_mbist (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .bist_start          (bist_start),
        .ctrl_intake_en      (ctrl_intake_en),
        .intake_idle         (intake_idle),
        .engine_idle         (engine_idle),
        .disc_idle           (disc_idle),
        .loop_idle           (loop_idle),
        .single_port_bist_en (single_port_bist_en),
        .two_port_bist_en    (two_port_bist_en),
        .bist_port           (bist_port),
        .bist_we             (bist_we),
        .bist_re             (bist_re),
        .bist_addr           (bist_addr),
        .bist_data           (bist_data),
        .bist_check          (bist_check),
        .bist_clear          (bist_clear),
        .ring_bist_fail      (ring_bist_fail),
        .loop_bist_fail      (loop_bist_fail),
        .bank_bist_fail      (bank_bist_fail),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .bist_fail_any       (bist_fail_any),
        .bist_refused        (bist_refused),
        .bist_fail_map       (bist_fail_map),
        .mem_ready           (mem_ready)
    );

    // The core side of the input FIFO stays cleared until the memory clear
    // after a core reset has finished. A BIST run leaves it alone, because
    // its link side is not cleared then and the pointers would disagree.
    wire in_fifo_hold;

    assign in_fifo_hold = ~mem_ready & ~bist_busy;

    // input link
    wire        in_wr_en;
    wire [45:0] in_wr_data;
    wire        in_wr_full;
    wire        rx_overflow;
    wire        in_rd_en;
    wire [45:0] in_rd_data;
    wire        in_rd_valid;
    wire        in_fifo_overflow;

    link_rx u_link_rx (
        .clk      (link_clock),
        .rst_n    (link_rst_n_sync),
        .in_data  (in_data),
        .in_valid (in_valid),
        .wr_clear (link_side_clear),
        .wr_full  (in_wr_full),
        .wr_en    (in_wr_en),
        .wr_data  (in_wr_data),
        .overflow (rx_overflow)
    );

    cdc_fifo #(
        .WIDTH (46),
        .DEPTH (8)
    ) u_in_fifo (
        .wr_clk   (link_clock),
        .wr_rst_n (link_rst_n_sync),
        .wr_clear (link_side_clear),
        .wr_en    (in_wr_en),
        .wr_data  (in_wr_data),
        .wr_full  (in_wr_full),
        .rd_clk   (clk),
        .rd_rst_n (core_rst_n),
        .rd_clear (core_side_clear | in_fifo_hold),
        .rd_en    (in_rd_en),
        .rd_data  (in_rd_data),
        .rd_valid (in_rd_valid)
    );

    sync_cell u_overflow_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (rx_overflow),
        .q     (in_fifo_overflow)
    );

    // intake
    wire        ring_wr_en;
    wire [3:0]  ring_wr_macro;
    wire [7:0]  ring_wr_addr;
    wire        ring_wr_high;
    wire [31:0] ring_wr_data;
    wire        disp_valid;
    wire [7:0]  disp_channel;
    wire [5:0]  disp_start;
    wire        disp_ready;
    wire        ring_release;
    wire        cnt_frame_ok;
    wire        cnt_frame_bad;
    wire        cnt_frame_range;
    wire        cnt_coalesced;

    intake #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_intake (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .ctrl_cg_force   (ctrl_cg_force),
        .ctrl_intake_en  (ctrl_intake_en),
        .mem_ready       (mem_ready),
        .rd_valid        (in_rd_valid),
        .rd_data         (in_rd_data),
        .rd_en           (in_rd_en),
        .cp_channel      (cp_channel),
        .cp_value        (cp_value),
        .wr_en           (ring_wr_en),
        .wr_macro        (ring_wr_macro),
        .wr_addr         (ring_wr_addr),
        .wr_high         (ring_wr_high),
        .wr_data         (ring_wr_data),
        .disp_valid      (disp_valid),
        .disp_channel    (disp_channel),
        .disp_start      (disp_start),
        .disp_ready      (disp_ready),
        .ring_release    (ring_release),
        .cnt_frame_ok    (cnt_frame_ok),
        .cnt_frame_bad   (cnt_frame_bad),
        .cnt_frame_range (cnt_frame_range),
        .cnt_coalesced   (cnt_coalesced),
        .queue_nonempty  (queue_nonempty),
        .intake_idle     (intake_idle)
    );

    // ring
    wire        ring_rd_en;
    wire [3:0]  ring_rd_macro;
    wire [7:0]  ring_rd_addr;
    wire [63:0] ring_rd_data;

    ring_buffer #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_ring (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .wr_en      (ring_wr_en),
        .wr_macro   (ring_wr_macro),
        .wr_addr    (ring_wr_addr),
        .wr_high    (ring_wr_high),
        .wr_data    (ring_wr_data),
        .rd_en      (ring_rd_en),
        .rd_macro   (ring_rd_macro),
        .rd_addr    (ring_rd_addr),
        .rd_data    (ring_rd_data),
        .bist_en    (single_port_bist_en),
        .bist_port  (bist_port),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (ring_bist_fail)
    );

    // FFT engine
    wire        frame_start;
    wire [7:0]  frame_channel;
    // The discriminator tracks the slot itself.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  frame_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        sq_valid;
    wire [31:0] sq_mag0;
    wire [31:0] sq_mag1;
    wire [31:0] sq_mag2;
    wire [31:0] sq_mag3;
    wire [7:0]  sq_bin0;
    wire [7:0]  sq_bin1;
    wire [7:0]  sq_bin2;
    wire [7:0]  sq_bin3;
    wire        frame_done;
    wire [3:0]  frame_exponent;
    wire        rb_req;
    wire [7:0]  rb_bin;
    wire        rb_ack;
    wire        rb_valid;
    wire [31:0] rb_data;
    wire        disc_busy;

    fft_engine #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_fft (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cg_force       (ctrl_cg_force),
        .scan_en        (scan_en),
        .disp_valid     (disp_valid),
        .disp_channel   (disp_channel),
        .disp_start     (disp_start),
        .disp_ready     (disp_ready),
        .ring_release   (ring_release),
        .ring_rd_en     (ring_rd_en),
        .ring_rd_macro  (ring_rd_macro),
        .ring_rd_addr   (ring_rd_addr),
        .ring_rd_data   (ring_rd_data),
        .frame_start    (frame_start),
        .frame_channel  (frame_channel),
        .frame_slot     (frame_slot),
        .sq_valid       (sq_valid),
        .sq_mag0        (sq_mag0),
        .sq_mag1        (sq_mag1),
        .sq_mag2        (sq_mag2),
        .sq_mag3        (sq_mag3),
        .sq_bin0        (sq_bin0),
        .sq_bin1        (sq_bin1),
        .sq_bin2        (sq_bin2),
        .sq_bin3        (sq_bin3),
        .frame_done     (frame_done),
        .frame_exponent (frame_exponent),
        .rb_req         (rb_req),
        .rb_bin         (rb_bin),
        .rb_ack         (rb_ack),
        .rb_valid       (rb_valid),
        .rb_data        (rb_data),
        .disc_busy      (disc_busy),
        .engine_busy    (engine_busy),
        .engine_idle    (engine_idle),
        .bist_en        (two_port_bist_en),
        .bist_port      (bist_port),
        .bist_we        (bist_we),
        .bist_re        (bist_re),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_check     (bist_check),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_bist_fail)
    );

    // discriminator
    wire        res_valid;
    wire [7:0]  res_channel;
    wire [17:0] res_error;
    wire [15:0] res_phase;
    wire [3:0]  res_exponent;
    wire        res_zero;

    discriminator u_disc (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cg_force       (ctrl_cg_force),
        .scan_en        (scan_en),
        .frame_start    (frame_start),
        .frame_channel  (frame_channel),
        .sq_valid       (sq_valid),
        .sq_mag0        (sq_mag0),
        .sq_mag1        (sq_mag1),
        .sq_mag2        (sq_mag2),
        .sq_mag3        (sq_mag3),
        .sq_bin0        (sq_bin0),
        .sq_bin1        (sq_bin1),
        .sq_bin2        (sq_bin2),
        .sq_bin3        (sq_bin3),
        .frame_done     (frame_done),
        .frame_exponent (frame_exponent),
        .rb_req         (rb_req),
        .rb_bin         (rb_bin),
        .rb_ack         (rb_ack),
        .rb_valid       (rb_valid),
        .rb_data        (rb_data),
        .res_valid      (res_valid),
        .res_channel    (res_channel),
        .res_error      (res_error),
        .res_phase      (res_phase),
        .res_exponent   (res_exponent),
        .res_zero       (res_zero),
        .disc_busy      (disc_busy),
        .disc_idle      (disc_idle)
    );

    // frequency loop
    wire        out_wr_en;
    wire [60:0] out_wr_data;
    wire        out_wr_full;
    wire        cnt_update;
    wire        cnt_tx_dropped;

    freq_loop u_loop (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .cg_force       (ctrl_cg_force),
        .scan_en        (scan_en),
        .kp             (kp),
        .ki             (ki),
        .loop_hold      (ctrl_loop_hold),
        .res_valid      (res_valid),
        .res_channel    (res_channel),
        .res_error      (res_error),
        .res_phase      (res_phase),
        .res_exponent   (res_exponent),
        .res_zero       (res_zero),
        .wr_en          (out_wr_en),
        .wr_data        (out_wr_data),
        .wr_full        (out_wr_full),
        .cnt_update     (cnt_update),
        .cnt_tx_dropped (cnt_tx_dropped),
        .loop_idle      (loop_idle),
        .bist_en        (single_port_bist_en),
        .bist_port      (bist_port),
        .bist_we        (bist_we),
        .bist_re        (bist_re),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_check     (bist_check),
        .bist_clear     (bist_clear),
        .bist_fail      (loop_bist_fail)
    );

    // output link
    wire        out_rd_en;
    wire [60:0] out_rd_data;
    wire        out_rd_valid;
    wire [15:0] link_out_data;

    cdc_fifo #(
        .WIDTH (61),
        .DEPTH (4)
    ) u_out_fifo (
        .wr_clk   (clk),
        .wr_rst_n (core_rst_n),
        .wr_clear (core_side_clear),
        .wr_en    (out_wr_en),
        .wr_data  (out_wr_data),
        .wr_full  (out_wr_full),
        .rd_clk   (link_clock),
        .rd_rst_n (link_rst_n_sync),
        .rd_clear (link_side_clear),
        .rd_en    (out_rd_en),
        .rd_data  (out_rd_data),
        .rd_valid (out_rd_valid)
    );

    link_tx u_link_tx (
        .clk       (link_clock),
        .rst_n     (link_rst_n_sync),
        .rd_valid  (out_rd_valid),
        .rd_data   (out_rd_data),
        .rd_en     (out_rd_en),
        .out_data  (link_out_data),
        .out_valid (out_valid)
    );

    // SPI
    wire        req_toggle;
    wire        req_read;
    wire [7:0]  req_addr;
    wire [15:0] req_wdata;
    wire        ack_toggle;
    wire [15:0] ack_data;
    wire        req_rst_n;

    spi_slave u_spi_slave (
        .clk        (spi_clock),
        .rst_n      (spi_rst_n),
        .req_rst_n  (req_rst_n),
        .mosi       (spi_mosi),
        .miso       (spi_miso),
        .req_toggle (req_toggle),
        .req_read   (req_read),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_toggle (ack_toggle),
        .ack_data   (ack_data)
    );

    spi_regs #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_spi_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .req_toggle       (req_toggle),
        .req_read         (req_read),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .ack_toggle       (ack_toggle),
        .ack_data         (ack_data),
        .req_rst_n        (req_rst_n),
        .ctrl_intake_en   (ctrl_intake_en),
        .ctrl_cg_force    (ctrl_cg_force),
        .ctrl_loop_hold   (ctrl_loop_hold),
        .kp               (kp),
        .ki               (ki),
        .cp_channel       (cp_channel),
        .cp_value         (cp_value),
        .bist_start       (bist_start),
        .bist_busy        (bist_busy),
        .bist_done        (bist_done),
        .bist_fail_any    (bist_fail_any),
        .bist_refused     (bist_refused),
        .bist_fail_map    (bist_fail_map),
        .mem_ready        (mem_ready),
        .engine_busy      (engine_busy),
        .queue_nonempty   (queue_nonempty),
        .in_fifo_overflow (in_fifo_overflow),
        .cnt_frame_ok     (cnt_frame_ok),
        .cnt_frame_bad    (cnt_frame_bad),
        .cnt_frame_range  (cnt_frame_range),
        .cnt_coalesced    (cnt_coalesced),
        .cnt_update       (cnt_update),
        .cnt_tx_dropped   (cnt_tx_dropped)
    );

    // Scan chain ends. The flow stitches the chains between these wires, so
    // scan_in has no load and scan_out is tied low in the RTL.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] scan_in;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0] scan_out;

    assign scan_in = in_data[7:0];
    assign scan_out = 8'd0;

    assign out_data = {link_out_data[15:8], test_mode ? scan_out : link_out_data[7:0]};

endmodule

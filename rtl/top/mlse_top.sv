// Detector top level

module mlse_top (
    input  logic          core_clk,
    input  logic          ring_clk,
    input  logic          scan_clk,
    input  logic          core_rst_n,
    input  logic          ring_rst_n,
    input  logic          eq_valid,
    input  logic [1023:0] eq_sample,
    input  logic          eq_align_lock,
    input  logic [3:0]    eq_align_phase,
    output logic [25:0]   fec_valid,
    output logic [259:0]  fec_data,
    output logic [103:0]  fec_min_rel,
    output logic [103:0]  fec_weak_idx,
    input  logic          ring_in_valid,
    input  logic          ring_in_sof,
    input  logic [15:0]   ring_in_data,
    output logic          ring_out_valid,
    output logic          ring_out_sof,
    output logic [15:0]   ring_out_data,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [10:0]   scan_in,
    output logic [10:0]   scan_out
);

    // Must equal the default WINDOW of mlse_tile, which is never overridden.
    localparam int WINDOW = 24;
    localparam int WIDTH = WINDOW * 8;

    // Cycles from the distribution register to the tile's output register.
    localparam int TILE_LATENCY = WINDOW + 5;

    logic                 core_clock;
    logic                 ring_clock;
    logic [3:0]           upper_core_clk;

    logic [7:0]           tile_core_rst_n;
    logic [7:0]           tile_ring_rst_n;
    logic                 core_reset;
    logic                 input_reset;
    logic                 ring_reset;
    logic                 ring_reset_core;

    logic                 node_out_valid;
    logic                 node_out_sof;
    logic [15:0]          node_out_data;
    logic                 reg_write;
    logic                 reg_read;
    logic [7:0]           reg_addr;
    logic [15:0]          reg_wdata;
    logic [15:0]          reg_rdata;
    logic [6:0]           ring_valid;
    logic [6:0]           ring_sof;
    logic [6:0][15:0]     ring_data;
    logic [6:0]           ring_scan;

    logic                 rate_half;
    logic                 top_loaded;
    logic [7:0]           tile_loaded;
    logic                 half_rate_now;
    logic                 ready;
    logic                 gearbox_clear;
    logic                 upper_clock_run;

    logic                 accept;
    logic                 align_lock;
    logic [3:0]           align_phase;
    logic [7:0]           win_valid;
    logic [8*WIDTH-1:0]   win_sample;

    logic                 side_valid;
    logic                 side_lock;
    logic [3:0]           side_phase;
    logic                 side_rate;

    logic [7:0]           dec_valid;
    logic [255:0]         dec_bit;
    logic [1023:0]        dec_rel;
    logic [1:0]           unused_scan;
    logic                 slip;
    logic [15:0]          slip_gray;

    // clock trees, scan_clk in shift mode
    mlse_clock_mux u_core_clock_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (core_clock)
    );

    mlse_clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (ring_clock)
    );

    // resets
    mlse_top_reset u_reset (
        .core_clk        (core_clock),
        .ring_clk        (ring_clock),
        .core_rst_n      (core_rst_n),
        .ring_rst_n      (ring_rst_n),
        .tile_core_rst_n (tile_core_rst_n),
        .tile_ring_rst_n (tile_ring_rst_n),
        .core_reset      (core_reset),
        .input_reset     (input_reset),
        .ring_reset      (ring_reset),
        .ring_reset_core (ring_reset_core)
    );

    // ring node and registers
    mlse_ring_node #(.ACCEPT_BROADCAST(0)) u_node (
        .clk       (ring_clock),
        .rst       (ring_reset),
        .in_valid  (ring_in_valid),
        .in_sof    (ring_in_sof),
        .in_data   (ring_in_data),
        .out_valid (node_out_valid),
        .out_sof   (node_out_sof),
        .out_data  (node_out_data),
        .reg_write (reg_write),
        .reg_read  (reg_read),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata)
    );

    mlse_top_config u_config (
        .ring_clk      (ring_clock),
        .ring_rst      (ring_reset),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .core_clk      (core_clock),
        .core_rst      (core_reset),
        .scan_en       (scan_en),
        .tile_loaded   (tile_loaded),
        .half_rate_now (half_rate_now),
        .ready         (ready),
        .rate_half     (rate_half),
        .top_loaded    (top_loaded),
        .slip_gray     (slip_gray)
    );

    // rate changes and upper tile clocks
    mlse_top_rate #(.DRAIN_CYCLES(TILE_LATENCY + 4)) u_rate (
        .clk             (core_clock),
        .reset           (core_reset),
        .input_reset     (input_reset),
        .ring_reset      (ring_reset_core),
        .scan_en         (scan_en),
        .rate_half       (rate_half),
        .top_loaded      (top_loaded),
        .tile_loaded     (tile_loaded),
        .half_rate_now   (half_rate_now),
        .ready           (ready),
        .gearbox_clear   (gearbox_clear),
        .upper_clock_run (upper_clock_run)
    );

    for (genvar tile = 0; tile < 4; tile++) begin : gen_upper_clock
        mlse_clock_gate u_tile_clock_gate (
            .clk         (core_clock),
            .enable      (upper_clock_run),
            .test_enable (scan_en),
            .gated_clk   (upper_core_clk[tile])
        );
    end

    // input staging
    mlse_top_input #(.WINDOW(WINDOW)) u_input (
        .clk            (core_clock),
        .reset          (input_reset),
        .scan_en        (scan_en),
        .half_rate      (half_rate_now),
        .ready          (ready),
        .eq_valid       (eq_valid),
        .eq_sample      (eq_sample),
        .eq_align_lock  (eq_align_lock),
        .eq_align_phase (eq_align_phase),
        .accept         (accept),
        .align_lock     (align_lock),
        .align_phase    (align_phase),
        .win_valid      (win_valid),
        .win_sample     (win_sample)
    );

    // alignment and rate of each word, alongside the tiles
    mlse_top_delay #(.DEPTH(TILE_LATENCY + 2), .WIDTH(6)) u_side_delay (
        .clk       (core_clock),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .in_valid  (accept),
        .in_data   ({align_lock, align_phase, half_rate_now}),
        .out_valid (side_valid),
        .out_data  ({side_lock, side_phase, side_rate})
    );

    // gather and gearbox
    mlse_top_gearbox u_gearbox (
        .clk          (core_clock),
        .reset        (core_reset),
        .clear        (gearbox_clear),
        .scan_en      (scan_en),
        .side_valid   (side_valid),
        .side_lock    (side_lock),
        .side_phase   (side_phase),
        .side_rate    (side_rate),
        .dec_valid    (dec_valid),
        .dec_bit      (dec_bit),
        .dec_rel      (dec_rel),
        .fec_valid    (fec_valid),
        .fec_data     (fec_data),
        .fec_min_rel  (fec_min_rel),
        .fec_weak_idx (fec_weak_idx),
        .slip         (slip)
    );

    mlse_top_slip_counter u_slip_counter (
        .clk     (core_clock),
        .reset   (core_reset),
        .scan_en (scan_en),
        .slip    (slip),
        .gray    (slip_gray)
    );

    // tiles, ring in order and scan chains 0 to 7 and 10
    mlse_tile u_tile0 (
        .core_clk       (core_clock),
        .ring_clk       (ring_clock),
        .core_rst_n     (tile_core_rst_n[0]),
        .ring_rst_n     (tile_ring_rst_n[0]),
        .win_valid      (win_valid[0]),
        .win_sample     (win_sample[WIDTH-1:0]),
        .dec_valid      (dec_valid[0]),
        .dec_bit        (dec_bit[31:0]),
        .dec_rel        (dec_rel[127:0]),
        .cfg_loaded     (tile_loaded[0]),
        .ring_in_valid  (node_out_valid),
        .ring_in_sof    (node_out_sof),
        .ring_in_data   (node_out_data),
        .ring_out_valid (ring_valid[0]),
        .ring_out_sof   (ring_sof[0]),
        .ring_out_data  (ring_data[0]),
        .scan_en        (scan_en),
        .scan_in        ({scan_in[10], scan_in[0]}),
        .scan_out       ({ring_scan[0], scan_out[0]})
    );

    mlse_tile u_tile1 (
        .core_clk       (core_clock),
        .ring_clk       (ring_clock),
        .core_rst_n     (tile_core_rst_n[1]),
        .ring_rst_n     (tile_ring_rst_n[1]),
        .win_valid      (win_valid[1]),
        .win_sample     (win_sample[2*WIDTH-1:1*WIDTH]),
        .dec_valid      (dec_valid[1]),
        .dec_bit        (dec_bit[63:32]),
        .dec_rel        (dec_rel[255:128]),
        .cfg_loaded     (tile_loaded[1]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_sof    (ring_sof[0]),
        .ring_in_data   (ring_data[0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_sof   (ring_sof[1]),
        .ring_out_data  (ring_data[1]),
        .scan_en        (scan_en),
        .scan_in        ({ring_scan[0], scan_in[1]}),
        .scan_out       ({ring_scan[1], scan_out[1]})
    );

    mlse_tile u_tile2 (
        .core_clk       (core_clock),
        .ring_clk       (ring_clock),
        .core_rst_n     (tile_core_rst_n[2]),
        .ring_rst_n     (tile_ring_rst_n[2]),
        .win_valid      (win_valid[2]),
        .win_sample     (win_sample[3*WIDTH-1:2*WIDTH]),
        .dec_valid      (dec_valid[2]),
        .dec_bit        (dec_bit[95:64]),
        .dec_rel        (dec_rel[383:256]),
        .cfg_loaded     (tile_loaded[2]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_sof    (ring_sof[1]),
        .ring_in_data   (ring_data[1]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_sof   (ring_sof[2]),
        .ring_out_data  (ring_data[2]),
        .scan_en        (scan_en),
        .scan_in        ({ring_scan[1], scan_in[2]}),
        .scan_out       ({ring_scan[2], scan_out[2]})
    );

    mlse_tile u_tile3 (
        .core_clk       (core_clock),
        .ring_clk       (ring_clock),
        .core_rst_n     (tile_core_rst_n[3]),
        .ring_rst_n     (tile_ring_rst_n[3]),
        .win_valid      (win_valid[3]),
        .win_sample     (win_sample[4*WIDTH-1:3*WIDTH]),
        .dec_valid      (dec_valid[3]),
        .dec_bit        (dec_bit[127:96]),
        .dec_rel        (dec_rel[511:384]),
        .cfg_loaded     (tile_loaded[3]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_sof    (ring_sof[2]),
        .ring_in_data   (ring_data[2]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_sof   (ring_sof[3]),
        .ring_out_data  (ring_data[3]),
        .scan_en        (scan_en),
        .scan_in        ({ring_scan[2], scan_in[3]}),
        .scan_out       ({ring_scan[3], scan_out[3]})
    );

    mlse_tile u_tile4 (
        .core_clk       (upper_core_clk[0]),
        .ring_clk       (ring_clock),
        .core_rst_n     (tile_core_rst_n[4]),
        .ring_rst_n     (tile_ring_rst_n[4]),
        .win_valid      (win_valid[4]),
        .win_sample     (win_sample[5*WIDTH-1:4*WIDTH]),
        .dec_valid      (dec_valid[4]),
        .dec_bit        (dec_bit[159:128]),
        .dec_rel        (dec_rel[639:512]),
        .cfg_loaded     (tile_loaded[4]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_sof    (ring_sof[3]),
        .ring_in_data   (ring_data[3]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_sof   (ring_sof[4]),
        .ring_out_data  (ring_data[4]),
        .scan_en        (scan_en),
        .scan_in        ({ring_scan[3], scan_in[4]}),
        .scan_out       ({ring_scan[4], scan_out[4]})
    );

    mlse_tile u_tile5 (
        .core_clk       (upper_core_clk[1]),
        .ring_clk       (ring_clock),
        .core_rst_n     (tile_core_rst_n[5]),
        .ring_rst_n     (tile_ring_rst_n[5]),
        .win_valid      (win_valid[5]),
        .win_sample     (win_sample[6*WIDTH-1:5*WIDTH]),
        .dec_valid      (dec_valid[5]),
        .dec_bit        (dec_bit[191:160]),
        .dec_rel        (dec_rel[767:640]),
        .cfg_loaded     (tile_loaded[5]),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_sof    (ring_sof[4]),
        .ring_in_data   (ring_data[4]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_sof   (ring_sof[5]),
        .ring_out_data  (ring_data[5]),
        .scan_en        (scan_en),
        .scan_in        ({ring_scan[4], scan_in[5]}),
        .scan_out       ({ring_scan[5], scan_out[5]})
    );

    mlse_tile u_tile6 (
        .core_clk       (upper_core_clk[2]),
        .ring_clk       (ring_clock),
        .core_rst_n     (tile_core_rst_n[6]),
        .ring_rst_n     (tile_ring_rst_n[6]),
        .win_valid      (win_valid[6]),
        .win_sample     (win_sample[7*WIDTH-1:6*WIDTH]),
        .dec_valid      (dec_valid[6]),
        .dec_bit        (dec_bit[223:192]),
        .dec_rel        (dec_rel[895:768]),
        .cfg_loaded     (tile_loaded[6]),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_sof    (ring_sof[5]),
        .ring_in_data   (ring_data[5]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_sof   (ring_sof[6]),
        .ring_out_data  (ring_data[6]),
        .scan_en        (scan_en),
        .scan_in        ({ring_scan[5], scan_in[6]}),
        .scan_out       ({ring_scan[6], scan_out[6]})
    );

    mlse_tile u_tile7 (
        .core_clk       (upper_core_clk[3]),
        .ring_clk       (ring_clock),
        .core_rst_n     (tile_core_rst_n[7]),
        .ring_rst_n     (tile_ring_rst_n[7]),
        .win_valid      (win_valid[7]),
        .win_sample     (win_sample[8*WIDTH-1:7*WIDTH]),
        .dec_valid      (dec_valid[7]),
        .dec_bit        (dec_bit[255:224]),
        .dec_rel        (dec_rel[1023:896]),
        .cfg_loaded     (tile_loaded[7]),
        .ring_in_valid  (ring_valid[6]),
        .ring_in_sof    (ring_sof[6]),
        .ring_in_data   (ring_data[6]),
        .ring_out_valid (ring_out_valid),
        .ring_out_sof   (ring_out_sof),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        ({ring_scan[6], scan_in[7]}),
        .scan_out       ({scan_out[10], scan_out[7]})
    );

    // The top's own chains are stitched by the flow.
    assign scan_out[9:8] = 2'b00;
    assign unused_scan = scan_in[9:8];

endmodule
